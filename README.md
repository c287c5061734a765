# OSC slice

The overlap-save combiner slice of a transparent satellite payload processor.
It frames four uplink sample streams into overlapping 256-sample blocks for
the forward transform, multiplies the returned bins by one complex weight per
path and downlink beam, moves each product by a per-input bin offset, sums
the four inputs per beam and streams both combined spectra to the inverse
transform. It is one flat block, `osc_slice`, in sky130hd with ten kit SRAM
macros, clocked at 83.33 MHz.

![Routed slice of the first revision (run 31), met2 to met4](runs/layout.png)

**Status: not signed off.** Revision 2 of the design reads each full block
in the next block's free accumulator read slots into two readout queues,
so a block takes 512 cycles (31.25 Msps per input): plan sections 4.3, 5,
6 and 8, and design review findings R1 to R13. Its RTL passes the bench
(twelve runs cycle-exact, `FIGURE block_cycles 512`), coverage and
mutants, and so does the ECO revision's patched RTL. Its first runs to GDS
are runs 32 and 33 (`runs/32_revision2.rst`): run 32 stopped in the
global-route stage, run 33 routed with no violations and with every unit
of the `inv_ready` cone within 1 ps of the slow corner at global route; its
first closure pass stopped in OpenROAD's incremental global route, and run
again with its insertion rule off it left setup 47 ps short, after which
the reroute step stopped with two antenna violations. The clock tree
misses the insertion-delay target (3.664 ns against 3.5 ns). No
sign-off command run has been made on revision 2 yet. The layout picture
and the sign-off figures in the last column are those of run 31, the first
revision (576 cycles per block), whose database is kept in the flow's
history (commit 78c0428).

**RTL freeze:** commit 95e1447, revision 2. After it, an RTL change needs
a reason from a report, a review finding or a failing test. The first
revision's freeze was af38524.

## Targets and results

The table compares the requirements' targets with the latest measured
figure of revision 2, and with the first revision's signed-off figure
(run 31, commit 78c0428). Each figure names the run (see `runs/`) and the
commit it comes from. Stage-report figures are the flow's own, on global
routes, and are not sign-off figures.

| Target | Requirement | Revision 2 | First revision (run 31) |
|---|---|---|---|
| Cycle behaviour | equal to the reference model at every port | 12 of 12 bench runs cycle-exact on RTL, coverage and mutants pass (29 of 30 mutants caught, one listed survivor); ECO revision likewise (`make ci`, 95e1447 and 045c922) | 12 of 12 on RTL, synthesized and final netlists; equivalence pass |
| Throughput | 512 cycles per block (31.25 Msps) | 512 cycles per block, no overrun at 31.25 Msps (bench `workload`, 95e1447) | 576 cycles per block |
| Core clock | 83.33 MHz at ss, 1.60 V, 100 C, OCV 5% | setup -0.047 ns after the first closure pass, at an accumulator map gate in the `inv_ready` cone (run 33 stage report on extracted parasitics, 0e72146); no sign-off run | +0.041 ns |
| Register clock, shift clock | 20 MHz asynchronous, 25 MHz | not yet measured | met (shift +0.845 ns) |
| Hold | 50 ps uncertainty, at ff too | +0.036 ns after the first closure pass (run 33) | +0.041 ns |
| Clock tree | skew 0.6 ns, insertion 3.5 ns | clk at ss: sink spread 0.576 ns, insertion 3.664 ns after the first closure pass, insertion missed (run 33) | skew 0.488 ns, insertion 3.447 ns |
| Slew, load, fanout | constraints' 0.5 ns slew, Liberty loads | not yet measured | met, worst 0.485 ns |
| Idle power | at most 15% of sustained | not yet measured | 8.29% |
| Outline | rectangle 1.2:1, 46% starting utilization | core 2910.4 x 2426.2 um (1.200), 46.0% (run 33, 0e72146) | core 2728.3 x 2273.9 um |
| Layers | signals met1 to met4, met5 power | detailed routing on met1 to met4 with 0 violations; two antenna violations left by the reroute step (run 33) | routed, antennas 0 |
| Static IR drop | 3% per rail, SRAM at 6 mW | not yet measured | 0.51% |
| Layout checks | sign-off placement, macros, grid, routing, antenna, DRC, LVS | not yet measured | all pass |
| ECO | throttle, at most 200 cells | specification, RTL patch and twelve bench runs pass the function groups; the script on the routed database is not done | not started |
| Size | about 36,000 cells | 66,656 synthesized cells, 0.592 mm2 (limit file 72,000) | 41,050 |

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
| `make stitch cts groute route closure finish` | scan chains, clock tree, global and detailed route, closure edits on the routed database, fill and GDS |
| `make views` | hand-off views (GDS, LEF, Liberty and SPEF at three corners, netlist, SDC) from the final database |
| `make clock-check` | skew and insertion over all clock sinks at every corner, after a sign-off run |
| `make signoff` | the flow to GDS, the whole sign-off run, then the project's own scripts |
| `make scan-shift` | shifts a stream through every scan chain (`SCAN_DB`, `SCAN_IDEAL=1` for a netlist with a clock tree) |
| `make idle-power` | idle against sustained power on the final layout |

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

- Revision 2 is not yet signed off. Run 33 is its first run to GDS
  (`runs/32_revision2.rst`); the table above gives its figures where it
  has them.
- The clock tree's insertion delay at the slow corner: 3.558 ns at global
  route in run 33 (3.389 ns in run 32), against 3.5 ns. Revision 2 has 619
  clock taps against about 280, 417 of them the readout queues' entry gates
  and their copies in the south-east. Placing the top-tree cells at the
  middle of their taps' extent instead of their centroid brought the
  latest tap 0.25 ns earlier on the placement estimate but not on the
  global routes. A cascade of the entry gates below one gate per queue,
  fed from a higher level of the top tree, is the next design to try.
- The clock gates' enables in the `inv_ready` cone meet the slow corner at
  global route with little margin (run 33: -0.001 ns at the accumulator's
  pending gate, +0.047 ns at the readout's output gate). Each copied gate
  now gets its own copy of its enable cell, and the readout's read slot
  moves one cycle after a pop (`runs/32_revision2.rst`, section 3).
- Run 33's first closure pass stopped with a segmentation fault in
  OpenROAD's incremental global route (`GlobalRouter::updateDirtyRoutes`)
  after its insertion-delay rule had changed 485 clock nets at once, since
  every tap's registers saw the clock after 3.45 ns. Its closure stage was
  run again with that rule off, as a diagnosis (`runs/32_revision2.rst`).
- The global-route stage's setup repair stopped with RSZ-0074 in run 32 (a
  new buffer's pin without a route in the incremental global route); the
  stage now lets that repair end where it stops, and the closure stage
  repairs the rest.
- Global placement stalled on `scan_en` with about 17,000 pins; the scan
  swap now builds a scan enable tree (`runs/32_revision2.rst`, section 1).
- The ECO revision (throttle): its specification (plan 8.2), RTL patch
  (`eco/throttle.patch`), model option and twelve bench runs
  (`tests/cases/eco`) pass the sign-off command's function groups; the
  script on the routed database and the ECO's layout sign-off are not
  done, since the base revision has no final database yet.
- OpenROAD's `repair_antennas` stops with a segmentation fault
  (`grt::RepairAntennas::setDiodeLoc`) on some routed databases (run 23 in
  the third closure pass, run 26 in the second), so the second and third
  closure passes leave antennas to the diode rounds of `flow/reroute.py`.
  The global router of this version drops the clock layer range (met3 and
  met4) when it routes a net again incrementally, above all in antenna
  repair; `flow/reroute.py` gives top-tree nets met3 and met4 guides at
  the end of the global-route stage and routes them again after the first
  and second closure passes (`runs/27_tree_guides.rst`).
- Run 33 ran its stages at six, seven and eight threads, so a clean
  `make finish` at the default eight threads does not rebuild it byte for
  byte. The first revision's final database (run 31) was rebuilt byte for
  byte from a clean checkout of 78c0428.
- Size: 66,656 synthesized cells (0.592 mm2) against the requirements'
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
