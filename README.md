# OSC slice

The overlap-save combiner slice of a transparent satellite payload processor.
It frames four uplink sample streams into overlapping 256-sample blocks for
the forward transform, multiplies the returned bins by one complex weight per
path and downlink beam, moves each product by a per-input bin offset, sums
the four inputs per beam and streams both combined spectra to the inverse
transform. It is one flat block, `osc_slice`, in sky130hd with ten kit SRAM
macros, clocked at 83.33 MHz.

![Routed slice of revision 2, run 40 base after the slew ECO stage (commit 7ed9fca), met2 to met4](runs/layout.png)

**Status: not signed off.** Run 40 (`runs/40_cone_paths.rst`) is the
layout of the RTL and constraints at the head of this branch, with the
framer bound and the SRAM hold derate of commit 3fb894a, built by `make`
from the committed files at commit 08fdc84 with the slew ECO stage of
7ed9fca and the throttle ECO of a415649 and 395f762:

- Sign-off command, base revision: **SIGNOFF OPEN**, 28 groups passed
  with the run record compared (18 of 18 items), `sdc` open on its
  `tool:` row (below). Setup +0.108 ns (func) and +0.623 ns (shift) at
  ss_100C_1v60, hold +0.039 ns at ff_n40C_1v95 with the SRAMs' early
  derate, 0 DRC, LVS and antennas pass.
- Sign-off command, ECO revision: **SIGNOFF OPEN**, 29 groups passed
  with the run record compared (19 of 19 items) and the `[frozen]`
  placement, clock tree, met5 and via4 keeps (9 of 9 items), `sdc` open
  on the same row; 27 cells added or moved of 200; setup +0.097 ns, hold
  +0.040 ns.
- Own scripts of both revisions: the clock tree check misses insertion
  delay at the slow corner (3.870 ns base, 3.871 ns ECO, against 3.5 ns;
  skew 0.554 ns, met), listed in `signoff/pending`; every other own
  script passes on both (four-state reset, scan shift of 21,683 and
  21,712 bits, idle power 13.53% and 13.54%, SRAM hold derate).
- The constraints give the SRAMs, which have a typical view only, an early
  cell_check derate of 0.90, which makes each of their hold checks
  (-0.056 ns in the view) 5.6 ps stricter. The sign-off command's `sdc`
  check takes any early factor below 1 as one that helps and fails it;
  `signoff/pending` lists that with a `tool:` reason, and `make
  sram-hold-derate` (every hold check of the SRAM views negative) stands
  in. With that row a sign-off run ends at SIGNOFF OPEN, not PASS.
- Release 1.1 (commit c36376e, run 37) carries the framer without the
  bound, which lets an input that runs ahead overwrite samples that the
  next block repeats, with no OVERRUN (bench case `overwrite`), and SRAM
  hold checks without their derate. It is superseded and is no hand-off.

Revision 2 of the design reads each full block in the next block's free
accumulator read slots into readout queues, so a block takes 512 cycles
(31.25 Msps per input): plan sections 4.3, 5, 6 and 8, and design review
findings R1 to R13.

**RTL freeze:** commit 95e1447, revision 2. After it, an RTL change needs
a reason from a report, a review finding or a failing test. The first
revision's freeze was af38524. The ECO revision's RTL is
`eco/throttle.patch` on a copy of the frozen RTL. Commit 3fb894a changes
the framer's oldest-unread bound after the freeze, for the failing bench
case `overwrite`.

## Targets and results

The table compares the requirements' targets with the figures of run 40
(`runs/40_cone_paths.rst`) and with the first revision's (run 31, commit
78c0428, 576 cycles per block). The base and ECO columns are the sign-off
command's runs of each configuration on run 40's final databases (base
at commit 7ed9fca, ECO at 395f762) and the project's own scripts on each
database. The SRAMs have a typical view only, so every figure marked
*estimate* rests on it in part: setup and hold slack include paths
through SRAM arcs timed from that view at the slow and fast corners, and
power includes the SRAMs' internal power from it.

| Target | Requirement | Base, run 40 (7ed9fca) | ECO, run 40 (395f762) | First revision (run 31) |
|---|---|---|---|---|
| Cycle behaviour | equal to the reference model at every port | bench 16 of 16 items cycle-exact on RTL; gate-level 24 items on synthesized and final netlists; equivalence, coverage and mutants pass (96.7% of mutants caught, one listed survivor) | the same groups pass with the throttle (held, toggled, at block boundaries, with `inv_ready` low, a clear meeting a new event); equivalence with the patched RTL | 12 of 12; equivalence pass |
| Throughput | 512 cycles per block (31.25 Msps) | 512, no overrun at 31.25 Msps (bench `workload`) | 512 with the throttle low | 576 |
| Core clock | 83.33 MHz at ss, 1.60 V, 100 C, OCV 5% | setup +0.108 ns (func), +0.623 ns (shift), estimate | setup +0.097 ns (func), +0.520 ns (shift), estimate | +0.041 ns, estimate |
| Hold | 50 ps uncertainty, at ff too | +0.039 ns after the 50 ps, with the SRAMs' early 0.90 cell_check derate, estimate | +0.040 ns, estimate, the same | +0.041 ns, estimate |
| Clock tree | skew 0.6 ns, insertion 3.5 ns | own check at ss: skew 0.554 ns met, insertion 3.870 ns missed; tt 0.334 and 2.203 ns, ff 0.215 and 1.480 ns, met | ss 0.554 and 3.871 ns, insertion missed; tt 0.335 and 2.203 ns, ff 0.216 and 1.481 ns, met | 0.488 and 3.447 ns |
| Slew, load, fanout | constraints' 0.5 ns slew, Liberty loads | met at every corner (after the slew ECO stage) | met at every corner | met |
| Idle power | at most 15% of sustained | 13.53% (10.727 mW idle, 9.740 mW of it clock, against 79.258 mW), met, estimate | 13.54%, met, estimate | 8.29%, estimate |
| Outline | rectangle 1.2:1, 46% starting utilization | core 2910.0 x 2426.2 um (1.20), sized by the floorplan for 46% (CORE_UTILIZATION), 50.0% final | the base's | 2728.3 x 2273.9 um |
| Layers | signals met1 to met4, met5 power | met1 to met4, antennas pass | the same | met1 to met4 |
| Static IR drop | 3% per rail, SRAM at 6 mW | 0.62% | 0.62% | 0.51% |
| Layout checks | placement, macros, grid, routing, antenna, DRC, LVS | all pass | all pass; `[frozen]` placement, clock tree, met5 and via4 kept (9 of 9 items) | all pass |
| Sign-off command | SIGNOFF PASS | OPEN: 28 groups pass (record compared), `sdc` open on its `tool:` row | OPEN: 29 groups pass (record and frozen), `sdc` open on its `tool:` row | OPEN (throughput) |
| ECO | throttle, at most 200 cells added or moved | n/a | 25 cells added and 1 removed by the script; the route step's repair sized up 4 cells and moved 2; the command's `eco_cells_changed` 27 of 200 | n/a |
| Size | about 36,000 cells | 66,693 synthesized cells, 0.592 mm2 (limit file 72,000) | 66,817 synthesized | 41,050 |
| Hand-off views | GDS, LEF, Liberty and SPEF at three corners, netlist, SDC by mode | built and read back (`make views-check`: model at three corners against the port budgets, netlist slack equal to sign-off's), PASS | the same, PASS | built |

## Using the repository

The test command, which CI runs, is

    make ci

It runs the model's self-test, the sign-off command's function groups of
both revisions (`signoff run signoff/osc_slice.toml --only
lock,design,bench,coverage,mutants`, and the same on
`signoff/osc_slice_eco.toml` after `make eco-rtl` has patched a copy of the
RTL),
the four-state reset check, the flow through global placement with its own
checks and their failing cases, the SRAM hold derate check and its failing
cases, and `signoff run --early` on the placed database (SIGNOFF PARTIAL,
with the `sdc` derate items open under their `tool:` row).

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
| `make stitch cts groute route closure recover settle finish` | scan chains, clock tree, global and detailed route, closure edits on the routed database (each closure pass and reroute step a target of its own, so a stopped run resumes at the step it had not finished), clock power recovery (top-tree inverters sized down, a fourth closure pass), the slew ECO stage (drivers of nets over the slew limit sized on the routed database, `flow/settle.tcl`), fill and GDS; `TREE_COPIES=1` adds the trial step that copies top-tree cells on the global routes (off) |
| `make eco-synth`, `make eco-route`, `make eco-signoff` | the ECO revision's synthesis, the throttle script on the base's final database (`eco/throttle_eco.py`), its incremental route, diodes, fill and GDS (`eco/throttle_route.tcl`) in `build/osc_slice_eco/`, and its sign-off run (`signoff/osc_slice_eco.toml`) |
| `make views`, `make views-check` | hand-off views of both revisions (GDS, LEF, Liberty and SPEF at three corners, netlist, SDC of both modes) from their final databases, and their read-back checks; `make views-check-case` shows each check failing |
| `make signoff-record` | a whole sign-off run of `RECORD_CONFIG` (default `signoff/osc_slice.toml`) with the command's `--record`, which writes the figures that its record check compares into `runs/signoff.csv` |
| `make clock-check` | skew and insertion over all clock sinks at every corner, after a sign-off run (`CLOCK_DB`, `CLOCK_SPEF_DIR`) |
| `make signoff` | both revisions: the base flow to GDS, then the base's sign-off run beside the throttle ECO (synthesis of the patched RTL, `eco/throttle_eco.py` on the base's final database, route, diodes, fill, GDS) and the ECO revision's sign-off run, then each revision's own scripts (`make base-own`, `make eco-own`); `SIGNOFF_FLAGS=--release` for a release run |
| `make scan-shift`, `make scan-shift-case` | shifts a stream through every scan chain (`SCAN_DB`, `SCAN_IDEAL=1` for a netlist with a clock tree), and shows it failing on a wrong chain length and on a chain longer than its history |
| `make idle-power` | idle against sustained power on the final layout (`POWER_CONFIG` for the ECO revision) |
| `make sram-hold-derate`, `make sram-hold-derate-case` | every hold check in the SRAMs' Liberty views (the kit's and the flow's copies) is negative, so the constraints' early 0.90 cell_check derate makes each stricter; stands in for the sign-off command's `sdc` derate items; the case target shows it failing on a zero and a positive hold check, a view with none and a missing file |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, listed in `rtl/files.f` |
| `model/` | cycle-exact reference model, link models and bench scenarios |
| `tb/` | bench that plays the model's vectors and compares every output every cycle, and checks every forward block against the uplink samples it drove |
| `tests/cases/` | generated vectors (by `model/osc_scenarios.py`) and check cases |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | OpenROAD and Yosys stages, floorplan, pin and clock tree scripts |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification (`plan.rst`), interface, design review, integration notes |
| `runs/` | run table, run records and the layout picture |

## Open items

- Sign-off verdict: SIGNOFF OPEN at best while the sign-off command's
  `sdc` check fails the SRAMs' early cell_check derate (items
  `derate/func`, `derate/shift`), which makes their negative hold checks
  stricter; listed with a `tool:` reason in `signoff/pending`, with `make
  sram-hold-derate` standing in. Tried again with signoff 1.6d on run 40:
  unchanged.
- Clock insertion delay at the slow corner (own check): 3.870 ns against
  3.5 ns on run 40's base (skew 0.554 ns, met); see the clock items
  below. Listed in `signoff/pending`.
- The closure stage's setup step (closure.tcl, step 4) judges a size by
  setup slack alone, after the pass's slew step, so it can leave a driver
  over the slew limit; run 40's last pass did so on one net, and the slew
  ECO stage (`flow/settle.tcl`) mends such nets on the routed database
  before finish. The closure script itself is unchanged, since a change
  there reruns every closure pass.
- The ECO revision's `[frozen]` except list names two base cells that the
  ECO route step's timing repair sized up and moved on run 40
  (`_50834_`, `place40977`), as well as the replaced advance decision
  `_47353_`; the names hold for this base netlist and placement only. A
  new base layout needs the frozen check's list read again.
- The bench's framing check (every forward beat against the uplink samples
  the bench drove) takes a sticky OVERRUN read after a restart as its
  confirmation, so an older uncleared OVERRUN can confirm a later restart;
  an overrun that no later block follows is not checked (`inv_stall`); and
  its messages count presented samples, which differ from stream positions
  after lost samples.
- The twelve bench runs took 38 to 46 s together on a loaded machine (load
  average about 10, during run 38) against the command's 40 s guideline,
  which it notes; they took 30.5 s before the `overwrite` case joined the
  overrun run, on a machine without that load. Not measured on a quiet
  machine since.

- Clock insertion delay (own check, `make clock-check`): 3.870 ns at the
  slow corner against 3.5 ns on run 40's base (4.125 ns in run 37, 4.131
  ns in runs 35 and 36). Three designs were tried on revision 2: the top
  tree at its taps' centroids (run 32), at the middle of their extent
  (runs 33 to 36), and copies of top-tree cells judged on the global
  routes (`TREE_COPIES=1`, 3.513 ns against 3.558 ns at global route,
  left off). The latest register's clock passes six inverter stages (the
  port inverter and five tree levels) of 0.25 to 0.63 ns each at the slow
  corner, driving 0.24 to 0.49 pF of wire across a die 14% larger than
  the first revision's with 619 taps against about 280
  (`runs/34_signoff.rst`, section 3). A tree with fewer levels, or fewer
  taps with the readout queues' entry gates below one gate per queue, is
  the next design.
- Clock skew (own check): 0.554 ns at the slow corner on run 40's base,
  met against 0.6 ns (0.779 ns in run 37, 0.724 ns in run 36, 0.505 ns in
  run 34). In run 37 the latest registers sat behind the accumulator's
  clock gates that the closure stage had delayed by one or two cells, so
  that their enables, formed from `inv_ready`, met setup with room for the
  throttle ECO. Why run 40's skew came out lower (its `inv_ready` cone
  cells stand on the shortest paths to their endpoints) has not been
  traced register by register.
- Idle power passes at 13.53% on run 40's base (14.04% in run 37) since
  the clock power recovery stage sizes down most top-tree inverters (210
  of 271 in run 37). It was 15.89% in
  runs 35 and 36 with every top-tree cell a `clkinv_16`. The readout
  queues' 417 entry gates still hang directly on the running tree (plan
  6.8). In run 36, 3.4 mW of the idle clock power was in tree branches
  that lead only to them, which a gate per queue above them would stop.
- The ECO's repeaters on `spare_in[0]` span about 480 um; until the last
  one stood beside the throttle register's input, that wire needed 15
  diodes in four rounds of the diode step (run 35's first ECO attempt).
- The closure stage's tree edits (clock driver splits, balancing of early
  taps after a split, delay cells ahead of gates whose enable is short)
  were first run in run 35, whose closure was run by hand step by step;
  run 36 built the same databases byte for byte with `make` from a clean
  checkout.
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
  or with its netlist and SPEF. Revision 2's views of both revisions were
  built and read back from the databases of runs 35, 36, 37 and 40
  (`make views`, `make views-check`); they are build results and are not
  committed.
- Size: 66,693 synthesized cells (sign-off's synthesis, run 40; the
  flow's synthesis gives 66,703 and 0.592 mm2) against the requirements'
  first estimate of 36,000 and the limit file's 72,000; the readout queues
  hold 12,416 of the 16,909 registers (run 40).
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
