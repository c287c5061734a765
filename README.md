# OSC slice

The overlap-save combiner slice of a transparent satellite payload processor.
It frames four uplink sample streams into overlapping 256-sample blocks for
the forward transform, multiplies the returned bins by one complex weight per
path and downlink beam, moves each product by a per-input bin offset, sums
the four inputs per beam and streams both combined spectra to the inverse
transform. It is one flat block, `osc_slice`, in sky130hd with ten kit SRAM
macros, clocked at 83.33 MHz.

![Routed slice of revision 2 (run 37, commit 083621a, RTL before the framer bound), met2 to met4](runs/layout.png)

**Status: not signed off.** The RTL and constraints at the head of this
branch have no signed-off layout:

- The framer bound of commit 3fb894a (plan 4.3: the oldest unread sample
  stops at 192 (*k* + 1), so a sample that would overwrite one of the next
  block's first 64 is discarded with OVERRUN) and the SRAM hold derate of
  the same commit are not yet laid out to a final database. Run 38 missed
  setup by 0.365 ns on the `inv_ready` cone after its second closure pass
  and was stopped (`runs/38_framer_bound.rst`). Run 39 placed the advance
  decision beside its pin and repaired setup at global route by sizing
  only, and missed by 0.305 ns after its first closure pass, at cone cells
  left in the middle of the die (`runs/39_advance_place.rst`). Run 40
  moves every cone cell onto the shortest paths from its cone input to its
  endpoints. It completed `make finish` at commit 1a5a7ae with +0.043 ns
  setup and +0.044 ns hold on the flow's own extraction, and its worst
  `inv_ready` slack is +0.211 ns (`runs/40_cone_paths.rst`). These are
  flow figures, not sign-off figures: the throttle ECO on its final
  database, both sign-off runs and the own scripts of both revisions had
  just started when this commit was made, and the views and
  `runs/signoff.csv` are still to follow.
- The last layouts that were signed off, release 1.1 (commit c36376e, run
  37), carry the framer without that bound, which lets an input that runs
  ahead overwrite samples that the next block repeats, with no OVERRUN
  (bench case `overwrite`), and SRAM hold checks without their derate.
  They are superseded and are no hand-off. Their figures below stand only
  as the latest layout figures of this design.
- Even on those layouts an own script failed: the clock tree check missed
  skew (0.779 ns against 0.6 ns) and insertion delay (4.125 ns against
  3.5 ns) at the slow corner, listed in `signoff/pending`, so `make
  signoff` ended with a failure status.
- The constraints give the SRAMs, which have a typical view only, an early
  cell_check derate of 0.90, which makes each of their hold checks
  (-0.056 ns in the view) 5.6 ps stricter. The sign-off command's `sdc`
  check takes any early factor below 1 as one that helps and fails it;
  `signoff/pending` lists that with a `tool:` reason, and `make
  sram-hold-derate` (every hold check of the SRAM views negative) stands
  in. With that row a sign-off run can end at SIGNOFF OPEN, not PASS.
- The ECO revision's `[frozen]` table now keeps placement, the clock tree
  and the grid's met5 and via4 (plan 8.3); no sign-off run has judged it
  yet. A trial of the ECO script on run 38's routed database (before
  closure) found the advance decision `_47353_` that the except list
  names, and needed the write strobe found as the data bit's AND partner
  in an `a211oi` (`runs/38_framer_bound.rst`).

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

The table compares the requirements' targets with the latest layout
figures of revision 2 and with the first revision's (run 31, commit
78c0428, 576 cycles per block). The base and ECO columns are run 37
(commit 083621a, the scan shift with 4c4458b): the sign-off command's run
of each configuration and the project's own scripts on each database
(`runs/37_power_recovery.rst`). Run 37 predates the framer bound and the
SRAM hold derate of 3fb894a, so its layout is superseded (see the status
above); run 40 is to replace these figures. The SRAMs have a typical view
only, so every figure marked *estimate* rests on it in part: setup and
hold slack include paths through SRAM arcs timed from that view at the
slow and fast corners, and power includes the SRAMs' internal power from
it.

| Target | Requirement | Base, run 37 (083621a) | ECO, run 37 (083621a) | First revision (run 31) |
|---|---|---|---|---|
| Cycle behaviour | equal to the reference model at every port | 12 of 12 bench runs cycle-exact on RTL, synthesized and final netlists (gate-level, 24 items); equivalence, coverage and mutants pass (29 of 30 mutants caught, one listed survivor) | 12 of 12 with the throttle (held, toggled, at block boundaries, with `inv_ready` low, a clear meeting a new event); gate-level 24 items; equivalence with the patched RTL | 12 of 12; equivalence pass |
| Throughput | 512 cycles per block (31.25 Msps) | 512, no overrun at 31.25 Msps (bench `workload`) | 512 with the throttle low | 576 |
| Core clock | 83.33 MHz at ss, 1.60 V, 100 C, OCV 5% | setup +0.142 ns (func), +0.442 ns (shift), estimate | setup +0.081 ns (func), estimate | +0.041 ns, estimate |
| Hold | 50 ps uncertainty, at ff too | +0.032 ns after the 50 ps, estimate; SRAM hold checks without their early derate | +0.032 ns, estimate, the same | +0.041 ns, estimate |
| Clock tree | skew 0.6 ns, insertion 3.5 ns | own check at ss: 0.779 and 4.125 ns, missed; tt 0.431 and 2.315 ns, ff 0.286 and 1.560 ns, met | 0.786 and 4.132 ns at ss, missed; tt 0.434 and 2.318 ns, ff 0.289 and 1.562 ns, met | 0.488 and 3.447 ns |
| Slew, load, fanout | constraints' 0.5 ns slew, Liberty loads | met at every corner | met at every corner | met |
| Idle power | at most 15% of sustained | 14.04% (11.138 mW idle, 10.159 mW of it clock), met, estimate | 14.05%, met, estimate | 8.29%, estimate |
| Outline | rectangle 1.2:1, 46% starting utilization | core 2910.4 x 2426.2 um (1.200), 46.0% at the floorplan, 50.0% final | the base's | 2728.3 x 2273.9 um |
| Layers | signals met1 to met4, met5 power | met1 to met4, antennas pass | the same; 1 diode | met1 to met4 |
| Static IR drop | 3% per rail, SRAM at 6 mW | 0.61% | 0.61% | 0.51% |
| Layout checks | placement, macros, grid, routing, antenna, DRC, LVS | all pass | all pass | all pass |
| Sign-off command | SIGNOFF PASS | PASS with `--release` (record compared), on the superseded RTL and constraints; the constraints of 3fb894a can give OPEN at best (`sdc`, `tool:` row) | PASS with `--release`, the same; `[frozen]` then kept ports, pins and outline only | OPEN (throughput) |
| ECO | throttle, at most 200 cells added or moved | n/a | 26 cells added and 1 removed by the script, none resized by its repair; the command's `eco_cells_changed` 26 (added plus moved) of 200 | n/a |
| Size | about 36,000 cells | 66,646 synthesized cells, 0.592 mm2 (limit file 72,000) | 66,890 synthesized | 41,050 |
| Hand-off views | GDS, LEF, Liberty and SPEF at three corners, netlist, SDC by mode | built and read back (`make views-check`: model at three corners against the port budgets, netlist slack equal to sign-off's) | the same, PASS | built |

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
| `make stitch cts groute route closure recover finish` | scan chains, clock tree, global and detailed route, closure edits on the routed database (each closure pass and reroute step a target of its own, so a stopped run resumes at the step it had not finished), clock power recovery (top-tree inverters sized down, a fourth closure pass), fill and GDS; `TREE_COPIES=1` adds the trial step that copies top-tree cells on the global routes (off) |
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

- Layout of the current RTL and constraints: run 40 completed `make
  finish` (commit 1a5a7ae, flow figures +0.043 ns setup, +0.044 ns hold).
  Not yet complete on it: the throttle ECO, both sign-off runs, the own
  scripts of both revisions, the hand-off views and a renewed
  `runs/signoff.csv`. Until then the design is not signed off.
- The sign-off command's `sdc` check fails the SRAMs' early cell_check
  derate (items `derate/func`, `derate/shift`), which makes their negative
  hold checks stricter; listed with a `tool:` reason in `signoff/pending`,
  with `make sram-hold-derate` standing in. A sign-off run can then end at
  SIGNOFF OPEN, not PASS.
- The ECO revision's `[frozen]` placement, clock tree and met5/via4 keeps
  have not been judged by a full sign-off run of a revision. Its except
  list names the base netlist's advance decision `_47353_`, which the ECO
  script found by query on the routed databases of runs 38 and 39 (runs 39
  and 40 have run 38's synthesis); a closure pass that renamed it would
  show as a frozen failure. The command's `frozen` check alone, with this
  configuration, passed 9 of 9 items on a trial ECO of run 39's unclosed
  detailed route, through its diode and finish steps, with the route
  step's timing repair not run (`runs/39_advance_place.rst`, section 6).
  A trial on run 38's unclosed database had failed the placement keep on
  21 cells that the ECO's timing repair moved (`runs/38_framer_bound.rst`,
  section 4): the repair by sizing legalizes the cells that it resizes,
  so an ECO on a base whose throttle paths miss their margin would fail
  the keep. In run 37 the ECO database's clock figures differed from the
  base's (0.786 against 0.779 ns of skew, 4.132 against 4.125 ns of
  insertion delay at ss); the three new registers join existing leaf
  nets, whose wires the ECO routes again, and the kept clock tree is to
  show that nothing else in it changed.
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

- Clock insertion delay (own check, `make clock-check`): 4.125 ns at the
  slow corner against 3.5 ns in run 37 (4.131 ns in runs 35 and 36).
  Three designs were tried on revision 2: the top tree at its taps'
  centroids (run 32), at the middle of their extent (runs 33 to 36), and
  copies of top-tree cells judged on the global routes (`TREE_COPIES=1`,
  3.513 ns against 3.558 ns at global route, left off). The latest
  register's clock passes six inverter stages (the port inverter and
  five tree levels) of 0.25 to 0.63 ns each at the slow corner, driving
  0.24 to 0.49 pF of wire across a die 14% larger than the first
  revision's with 619 taps against about 280 (`runs/34_signoff.rst`,
  section 3). A tree with fewer levels, or fewer taps with the readout
  queues' entry gates below one gate per queue, is the next design.
- Clock skew (own check): 0.779 ns at the slow corner against 0.6 ns in
  run 37 (0.724 ns in run 36, 0.505 ns in run 34). The latest registers
  sit behind the accumulator's clock gates that the closure stage delayed
  by one or two cells, so that their enables, formed from `inv_ready`,
  meet setup with room for the throttle ECO; the cells were judged on nets
  without parasitics and came out later than planned. Run 34, without
  them, met the skew and missed setup by 0.038 ns. The clock power
  recovery of run 37 lightened the lower levels' loads, so most registers
  see the clock up to 0.12 ns earlier while the latest stay, and the skew
  rose by 55 ps.
- Idle power passes at 14.04% (run 37) since the clock power recovery
  stage sizes down 210 of the 271 top-tree inverters. It was 15.89% in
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
  built and read back from the databases of runs 35, 36 and 37
  (`make views`, `make views-check`); they are build results and are not
  committed.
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
