# OSC slice

The overlap-save combiner slice of a transparent satellite payload processor.
It frames four uplink sample streams into overlapping 256-sample blocks for
the forward transform, multiplies the returned bins by one complex weight per
path and downlink beam, moves each product by a per-input bin offset, sums
the four inputs per beam and streams both combined spectra to the inverse
transform. It is one flat block, `osc_slice`, in sky130hd with ten kit SRAM
macros, clocked at 83.33 MHz.

![Routed slice of revision 2 (run 35), met2 to met4](runs/layout.png)

**Status: not signed off.** Revision 2 of the design reads each full block
in the next block's free accumulator read slots into two readout queues,
so a block takes 512 cycles (31.25 Msps per input): plan sections 4.3, 5,
6 and 8, and design review findings R1 to R13. Its RTL passes the bench
(twelve runs cycle-exact, `FIGURE block_cycles 512`), coverage and
mutants, and so does the ECO revision's patched RTL. Run 35 (commit
bd7801a, `runs/34_signoff.rst`, section 5) is revision 2's latest
database. The sign-off command's runs on it failed only the run record: every
timing, electrical, function and layout group passed (28 groups). The
first run compared with the first revision's `runs/signoff.csv`; the
second, with all 92 of run 35's figures in it, found every compared
figure within 2% and failed on the 76 that the check does not measure.
`runs/signoff.csv` now holds only the 16 compared figures of run 35; no
run has been made with it. The project's own
scripts miss three targets on it, all listed in `signoff/pending`: clock
skew (0.724 ns against 0.6 ns) and insertion delay (4.131 ns against
3.5 ns) at the slow corner, and idle power (15.89% against 15%). The
throttle ECO was applied, routed and checked on run 34's database as a
trial; on the final database it is not done, nor are the views of
revision 2 and release 1.0. The last column of the table gives the first
revision's signed-off figures (run 31, commit 78c0428, 576 cycles per
block).

**RTL freeze:** commit 95e1447, revision 2. After it, an RTL change needs
a reason from a report, a review finding or a failing test. The first
revision's freeze was af38524.

## Targets and results

The table compares the requirements' targets with revision 2's latest
figures and with the first revision's signed-off figures (run 31, commit
78c0428). Revision 2's figures are run 35's sign-off run (`signoff run
signoff/osc_slice.toml`, version 1.6d; `runs/34_signoff.rst`, section 5)
and the project's own scripts on that database, unless the row says
otherwise.

| Target | Requirement | Revision 2 (run 35, bd7801a) | First revision (run 31) |
|---|---|---|---|
| Cycle behaviour | equal to the reference model at every port | 12 of 12 bench runs cycle-exact on RTL and on the synthesized and final netlists (gate-level, 24 items), equivalence passes, coverage and mutants pass (29 of 30 mutants caught, one listed survivor); ECO revision's RTL likewise (`make ci`) | 12 of 12 on RTL, synthesized and final netlists; equivalence pass |
| Throughput | 512 cycles per block (31.25 Msps) | 512 cycles per block, no overrun at 31.25 Msps (bench `workload`) | 576 cycles per block |
| Core clock | 83.33 MHz at ss, 1.60 V, 100 C, OCV 5% | setup +0.100 ns at ss (func), +0.443 ns in shift mode | +0.041 ns |
| Hold | 50 ps uncertainty, at ff too | +0.035 ns at ff after the 50 ps | +0.041 ns |
| Clock tree | skew 0.6 ns, insertion 3.5 ns | own check at ss: skew 0.724 ns and insertion 4.131 ns, both missed; tt 0.406 and 2.334 ns, ff 0.272 and 1.584 ns, met (the sign-off command reports clock skew 0.690 ns and latency 3.447 ns and sets no limit on them) | skew 0.488 ns, insertion 3.447 ns |
| Slew, load, fanout | constraints' 0.5 ns slew, Liberty loads | met at every corner (electrical, 19 of 19) | met, worst 0.485 ns |
| Idle power | at most 15% of sustained | 15.89% (12.883 mW idle, 11.904 mW of it clock), missed | 8.29% |
| Outline | rectangle 1.2:1, 46% starting utilization | core 2910.4 x 2426.2 um (1.200), 46.0% at the floorplan, 50.0% final | core 2728.3 x 2273.9 um |
| Layers | signals met1 to met4, met5 power | routed on met1 to met4, antennas pass | routed, antennas 0 |
| Static IR drop | 3% per rail, SRAM at 6 mW | 0.62% (9.86 mV) | 0.51% |
| Layout checks | sign-off placement, macros, grid, routing, antenna, DRC, LVS | all pass | all pass |
| Sign-off command | SIGNOFF PASS | FAIL on the run record only, twice (28 groups pass); the record now holds the 16 compared figures, not yet confirmed by a run | OPEN (throughput only) |
| ECO | throttle, at most 200 cells | trial on run 34's database: 25 cells added and 1 removed by the script, 16 resized by its repair, 17 diodes; equiv, frozen, gate-level bench (24 items), DRC, LVS, routing and antenna pass; setup -0.167 ns and 12 clock pins over the slew limit, the base's five among them (`runs/34_signoff.rst`, section 4); not done on the final database | not started |
| Size | about 36,000 cells | 66,646 synthesized cells, 0.592 mm2 (limit file 72,000) | 41,050 |

## Using the repository

The test command, which CI runs, is

    make ci

It runs the model's self-test, the sign-off command's function groups of
both revisions (`signoff run signoff/osc_slice.toml --only
lock,design,bench,coverage,mutants`, and the same on
`signoff/osc_slice_eco.toml` after `make eco-rtl` has patched a copy of the
RTL),
the four-state reset check, the flow through global placement with its own
checks and their failing cases, and `signoff run --early` on the placed
database.

The tools needed are the machine's `signoff` command, OpenROAD, Yosys (with
its built-in `read_slang`), Verilator, Icarus Verilog, KLayout and Python 3,
with the sky130A kit in `$PDK_ROOT`. The sign-off command is the project's
sign-off; the project's own scripts cover only what it does not measure.

Other targets:

| Target | Does |
|---|---|
| `make vectors`, `make eco-vectors` | regenerates the bench vectors of each revision from the reference model |
| `make eco-rtl`, `make eco-bench`, `make eco-function` | the ECO revision's RTL (`eco/throttle.patch` on a copy in `build/eco/rtl`) and its bench and function groups |
| `make bench` | runs the bench through the sign-off command |
| `make synth scan floorplan global place` | flow stages to detailed placement, one database each under `build/osc_slice/` |
| `make trunk`, `make ... ADVANCE_TRUNK=0` | the scripted advance trunk (`flow/advance_trunk.tcl`, plan 11.2) on the global placement, from which the placement stage starts; with `ADVANCE_TRUNK=0` it starts from global placement and leaves the fan-out to timing repair (run 28) |
| `make stitch cts groute route closure finish` | scan chains, clock tree, global and detailed route, closure edits on the routed database, fill and GDS; `TREE_COPIES=1` adds the trial step that copies top-tree cells on the global routes (off) |
| `make eco-synth`, `make eco-route`, `make eco-signoff` | the ECO revision's synthesis, the throttle script on the base's final database (`eco/throttle_eco.py`), its incremental route, diodes, fill and GDS (`eco/throttle_route.tcl`) in `build/osc_slice_eco/`, and its sign-off run (`signoff/osc_slice_eco.toml`) |
| `make views`, `make views-check` | hand-off views of both revisions (GDS, LEF, Liberty and SPEF at three corners, netlist, SDC of both modes) from their final databases, and their read-back checks; `make views-check-case` shows each check failing |
| `make signoff-record` | a whole sign-off run of `RECORD_CONFIG` (default `signoff/osc_slice.toml`) with the command's `--record`, which writes the figures that its record check compares into `runs/signoff.csv` |
| `make clock-check` | skew and insertion over all clock sinks at every corner, after a sign-off run (`CLOCK_DB`, `CLOCK_SPEF_DIR`) |
| `make signoff` | both revisions: the base flow to GDS, then the base's sign-off run beside the throttle ECO (synthesis of the patched RTL, `eco/throttle_eco.py` on the base's final database, route, diodes, fill, GDS) and the ECO revision's sign-off run, then each revision's own scripts (`make base-own`, `make eco-own`); `SIGNOFF_FLAGS=--release` for a release run |
| `make scan-shift`, `make scan-shift-case` | shifts a stream through every scan chain (`SCAN_DB`, `SCAN_IDEAL=1` for a netlist with a clock tree), and shows it failing on a wrong chain length and on a chain longer than its history |
| `make idle-power` | idle against sustained power on the final layout (`POWER_CONFIG` for the ECO revision) |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, listed in `rtl/files.f` |
| `model/` | cycle-exact reference model, link models and bench scenarios |
| `tb/` | bench that plays the model's vectors and compares every output every cycle |
| `tests/cases/` | generated vectors (by `model/osc_scenarios.py`) and check cases |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | OpenROAD and Yosys stages, floorplan, pin and clock tree scripts |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification (`plan.rst`), interface, design review, integration notes |
| `runs/` | run table, run records and the layout picture |

## Open items

- Clock insertion delay (own check, `make clock-check`): 4.131 ns at the
  slow corner against 3.5 ns in run 35 (3.855 ns in run 34).
  Three designs were tried on revision 2: the top tree at its taps'
  centroids (run 32), at the middle of their extent (runs 33 to 35), and
  copies of top-tree cells judged on the global routes (`TREE_COPIES=1`,
  3.513 ns against 3.558 ns at global route, left off). The latest
  register's clock passes six `clkinv_16` stages (the port inverter and
  five tree levels) of 0.25 to 0.63 ns each at the slow corner, driving 0.24 to 0.49 pF of wire
  across a die 14% larger than the first revision's with 619 taps against
  about 280 (`runs/34_signoff.rst`, section 3). A tree with fewer levels,
  or fewer taps with the readout queues' entry gates below one gate per
  queue, is the next design; the second also serves the idle power.
- Clock skew (own check): 0.724 ns at the slow corner against 0.6 ns in
  run 35 (0.505 ns in run 34, met). The latest registers sit behind the
  accumulator's clock gates that the closure stage delayed by one or two
  cells, so that their enables, formed from `inv_ready`, meet setup with
  room for the throttle ECO; the cells were judged on nets without
  parasitics and came out later than planned. Run 34, without them, met
  the skew and missed setup by 0.038 ns.
- Idle power: 15.89% of sustained against 15% in run 35 (15.59% in run
  34), 11.904 of its 12.883 mW in the clock tree. The 417 entry gates of
  the readout queues (194 gates and their copies) hang directly on the
  running tree, chosen for the insertion delay (plan 6.8); a gate per
  queue above them would stop their clock in idle.
- The throttle ECO has run on run 34's database only, as a trial
  (`runs/34_signoff.rst`, section 4): 25 cells added and 1 removed by the
  script, 16 resized by its repair and 17 diodes; the sign-off command's
  equiv and frozen groups passed on it, and its setup missed by 0.167 ns
  in the `inv_ready` cone, where run 34's base had no margin. The ECO on
  the final database, its sign-off, the hand-off views of both revisions
  and release 1.0 are not done.
- The closure stage's tree edits (clock driver splits, balancing of early
  taps after a split, delay cells ahead of gates whose enable is short)
  were first run in run 35; run 35's closure stage was run by hand step by
  step with the settings of the commits named in `runs/34_signoff.rst`,
  since the settings changed between its passes.
- OpenROAD's `repair_antennas` stops with a segmentation fault
  (`grt::RepairAntennas::setDiodeLoc`) on some routed databases (runs 23
  and 26, and the throttle ECO on run 34), so only the first closure pass
  uses it; the later passes and the ECO leave antennas to the diode rounds
  of `flow/reroute.py`. OpenROAD's incremental global route stopped with
  a segmentation fault when a closure pass destroyed cells within it (run
  33, and a trial pass on run 34); cells that a pass takes out are now
  destroyed after detailed routing.
- The global router of this version drops the clock layer range (met3 and
  met4) when it routes a net again incrementally; `flow/reroute.py` gives
  top-tree nets met3 and met4 guides at the end of the global-route stage
  and routes them again after the first and second closure passes
  (`runs/27_tree_guides.rst`).
- The Liberty model of the hand-off views reads the input budgets 0.5 to
  0.65 ns more optimistic than the flat netlist (no on-chip variation
  derate in the model); the integration notes say to time the slice flat
  or with its netlist and SPEF. The views were built and read back on the
  first revision's database only.
- Size: 66,646 synthesized cells (0.592 mm2) against the requirements'
  first estimate of 36,000 and the limit file's 72,000; the readout queues
  hold 12,416 of the 16,901 registers.
- Mutant survivor: `readout_pair == 127` stuck at 0 in the readout's done
  term of `osc_accum` keeps the readout's active flag one lane advance
  longer, after its last read, which no port can see (the next readout
  starts at least 500 advances later). The first revision's survivor (the
  front end's wait for the synchronized acknowledge) is now killed by
  `reset_reg`, which runs clk_reg at 10 ns.
- `make lvs` of the flow installation does not serve; LVS is left to the
  sign-off command.
- The scan shift simulation of a routed netlist ties every clock pin to its
  port (zero-delay races through the tree's levels otherwise), so the clock
  tree itself is not exercised there; the clock gates' test enable is
  covered by the simulation of the stitched netlist and by timing in shift
  mode.
