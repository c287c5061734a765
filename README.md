# OSC slice

The overlap-save combiner slice of a transparent satellite payload processor.
It frames four uplink sample streams into overlapping 256-sample blocks for
the forward transform, multiplies the returned bins by one complex weight per
path and downlink beam, moves each product by a per-input bin offset, sums
the four inputs per beam and streams both combined spectra to the inverse
transform. It is one flat block, `osc_slice`, in sky130hd with ten kit SRAM
macros, clocked at 83.33 MHz.

![Routed slice (run 31), met2 to met4](runs/layout.png)

**Status: revision 2, not yet taken to GDS.** Revision 2 of the design
reads each full block in the next block's free accumulator read slots into
two readout queues, so a block takes 512 cycles (31.25 Msps per input):
plan sections 4.3, 5 and 6, and design review findings R1 to R13. Its RTL
passes the bench (twelve runs cycle-exact, `FIGURE block_cycles 512`),
coverage and mutants. Its first run, run 32, stopped in the global-route
stage, and the clock tree and the clock gates' enables were changed after
it (`runs/32_revision2.rst`). The figures in the table below are those of run 31,
the first revision (576 cycles per block), until run 32's sign-off replaces
them.

**RTL freeze:** commit 95e1447, revision 2. After it, an RTL change needs
a reason from a report, a review finding or a failing test. The first
revision's freeze was af38524.

## Targets and results

The table compares the requirements' targets with the latest measured figure.
Each figure names the run (see `runs/`) and the commit it comes from.

| Target | Requirement | Measured | Run, commit |
|---|---|---|---|
| Cycle behaviour | equal to the reference model at every port | 12 of 12 bench runs cycle-exact (696,283 clk cycles) on RTL, coverage and mutants pass; gate-level runs pass on the synthesized and final netlists; equivalence and RTL match pass | run 31 sign-off, 78c0428 (cycle count from the bench logs of run 23) |
| Throughput | 512 cycles per block (31.25 Msps) | 576 cycles per block (27.78 Msps), open | bench `workload` |
| Core clock | 83.33 MHz at ss, 1.60 V, 100 C, OCV 5% | setup met in both modes at every corner: +0.041 ns worst at ss (output port `scan_out[5]`), +0.209 ns from `inv_ready` to the framer's beat gate, TNS 0 | run 31 sign-off, 78c0428 |
| Register clock, shift clock | 20 MHz asynchronous, 25 MHz | clk_reg paths and shift mode met at every corner (shift +0.845 ns at ss) | run 31 sign-off, 78c0428 |
| Hold | 50 ps uncertainty, at ff too | +0.041 ns worst over all modes and corners | run 31 sign-off, 78c0428 |
| Clock tree | skew 0.6 ns, insertion 3.5 ns | clk at ss: skew 0.488 ns and insertion 3.447 ns, both met (run 25: 0.480 and 3.495); 0.298 and 1.977 ns at tt; clk_reg 0.316 and 2.062 ns at ss; clock pins within the 150 ps slew limit at tt (140 ps) | `make clock-check` and sign-off, run 31, 78c0428 |
| Slew, load, fanout | constraints' 0.5 ns slew, Liberty loads | met at every corner and mode, worst 0.485 ns at an SRAM address pin at ss | run 31 sign-off, 78c0428 |
| Idle power | at most 15% of sustained | 8.29% (5.35 mW idle against 64.53 mW sustained, standard cells and clock tree) | `make idle-power`, run 31, 78c0428 |
| Outline | rectangle 1.2:1, 46% starting utilization | core 2728.3 x 2273.9 um (1.200), 45.9% | run 01c, 237e272 |
| Layers | signals met1 to met4, met5 power | routed on met1 to met4; router violations 0, antenna nets 0 | run 31, 78c0428 |
| Static IR drop | 3% per rail, SRAM at 6 mW | 0.51% (8.2 mV); the SRAMs' share is an estimate | run 31 sign-off, 78c0428 |
| Layout checks | sign-off placement, macros, grid, routing, antenna, DRC, LVS | all pass (kit DRC deck, LVS with the SRAMs as black boxes) | run 31 sign-off, 78c0428 |
| ECO | throttle, at most 200 cells | not started | |
| Size | about 36,000 cells | 41,050 synthesized cells with the 10 SRAMs (41,040 standard cells at sign-off), 0.274 mm2 (limit file: 72,000) | run 31, 78c0428 |

## Using the repository

The test command, which CI runs, is

    make ci

It runs the model's self-test, the sign-off command's function groups
(`signoff run signoff/osc_slice.toml --only lock,design,bench,coverage,mutants`),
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
| `make vectors` | regenerates the bench vectors from the reference model |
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

- The throughput goal: 576 cycles per block, because the accumulator banks
  have no port slot left for the readout at 512 (design review findings 13
  and 16). Listed in `signoff/pending`.
- The clock insertion delay at the slow corner meets its target by 53 ps
  (3.447 ns against 3.5, with the constraints' 5% late derate, on the
  sign-off command's parasitics; run 25: 3.495 ns). The latest registers
  hang below taps without delay cells, and every cell on their paths is
  the largest of its family (`runs/24_clock_stages.rst`). A routing that
  comes out slower can miss it again; `make clock-check` fails the run
  then.
- The worst setup path of the final database is the output port
  `scan_out[5]` in the functional mode (+0.041 ns at ss): the last register
  of chain 5 lies in lane 1, far from its port, and the path runs through
  ten buffers. The scan stitch orders chains by placement and does not
  place a chain's end near its port (`runs/27_tree_guides.rst`).
- OpenROAD's `repair_antennas` stops with a segmentation fault
  (`grt::RepairAntennas::setDiodeLoc`) on some routed databases (run 23 in
  the third closure pass, run 26 in the second), so the second and third
  closure passes leave antennas to the diode rounds of `flow/reroute.py`
  (`runs/23_reroute.rst`, `runs/27_tree_guides.rst`). The global router of
  this version drops the clock layer range (met3 and met4) when it routes a
  net again incrementally, above all in antenna repair; `flow/reroute.py`
  gives top-tree nets met3 and met4 guides at the end of the global-route
  stage and routes them again after the first and second closure passes,
  but the detailed-route stage's own antenna repair can take them down
  again until then (run 28: `clk_tree_101_7`), and any net that the third
  pass routes again is left to the global router.
- `make signoff` from a clean checkout of commit 658dc47 rebuilt run 17's
  database byte for byte and gave the same sign-off figures
  (`runs/17_closure_two_passes.rst`, section 5). For run 18 (commit
  13f7955) the stages from the clock tree on ran once in the build folder,
  where the stages before them were those of run 17. `make finish` from a
  clean checkout of 669e5f9 (the flow of 13f7955) rebuilt `cts.odb`,
  `groute.odb`, `route.odb`, `closure_1.odb` and `closure.odb` byte for
  byte equal to run 18's (83 minutes at eight threads); the sign-off run
  from that checkout was not made. Run 21 (flow of commit 22db569, closure
  and finish again at 0a9b615 with the same flow files) ran `make finish`
  in the build folder of run 20 from the stitched database on; it was not
  rebuilt from a clean checkout. Run 23 (flow of commit 01edbfb) ran the
  closure stage from its reroute step on in the build folder of run 21,
  whose earlier stages and first two closure passes it keeps. `make
  signoff` from a clean checkout of commit 5b37a0a then rebuilt every
  database of run 23 byte for byte, from `synth.odb` to `final.odb` and
  `final.v`, in 83 minutes at eight threads; its GDS differs only in the
  header's date (KLayout's layout comparison finds them identical). The
  whole `make signoff` took 109 minutes: the sign-off command gave the same
  verdict (OPEN, 28 groups passed, the goal open) and figures, and of the
  own scripts only the clock check failed, on the insertion delay at the
  slow corner, so `make signoff` ends with a failure. Run 24 (flow of
  commit 87feb2b) ran `make finish` in the build folder of run 23 from the
  stitched database on, and run 25 (flow of 74fcc77) the closure stage and
  finish in the build folder of run 24. `make signoff` from a clean
  checkout of commit be715e3 (the flow of run 25 with its records) then
  rebuilt every database of run 25 byte for byte, from `synth.odb` to
  `final.odb` and `final.v`, and gave the same sign-off verdict and
  figures; the own scripts passed (120 minutes at eight threads, beside
  run 26; `runs/26_advance_trunk.rst`, section 5), and `make finish` from a
  clean checkout of f8ea064, whose flow has the optional trunk stage,
  rebuilt them byte for byte again (84 minutes). Runs 27, 28 and 29 are
  `make` from clean checkouts of fa2f593, 052fe20 and 9ca4429; `make
  finish` from a clean checkout of c2e330b (run 30) rebuilt every database
  of run 28 byte for byte (78 minutes). Run 31 (flow of 78c0428) ran the closure
  stage and finish in a copy of run 29's build folder, whose stages up to
  detailed routing have the same inputs at 78c0428 but for the closure
  recipe in `flow/backend.mk`. `make finish` from a clean checkout of
  78c0428 then rebuilt every database of run 31 byte for byte, from
  `synth.odb` to `final.odb`, `final.v` and `final.def` (90 minutes at
  eight threads); the sign-off command was not run on that checkout. The global-route stage's
  setup repair no longer removes buffers, since with the new tree that move
  stopped the run (GRT-0703).
- The flow's own stage reports read the constraints before any parasitics,
  so their port budgets take another reference register than sign-off's
  and their setup figures differ from sign-off's by up to 0.3 ns on port
  paths (`runs/15_closure.rst`); only the closure stage reads them in
  sign-off's order.
- The ECO revision (throttle) is not started; its provisions are in the
  base RTL (plan section 8).
- Synthesized size is 41,050 cells against the planned 36,000, with the
  carry-save lane products (`runs/10_carry_save.rst`).
- The hand-off views (`make views`) were built from the database of run 31
  (from a copy of `final.odb` and `final.gds`, one corner a session); they
  have not been read back at a higher level.
- Repair after routing by OpenROAD's own repair commands (run 14,
  `flow/repair.tcl`, run by hand, not in the flow) buffered long nets with
  overloaded cells at sign-off; the closure stage replaced it.
- Mutant survivor: the front end's check that the synchronized acknowledge
  is low before a new request cannot be reached by any legal request at
  these clock ratios; it guards other ratios and stays as a listed weakness.
  A run with clk_reg faster than clk reaches it: at 100 MHz the next
  request comes while the last acknowledge is still high. Such a run was
  written and passed on the RTL, but the bench already has the twelve runs
  that the sign-off command allows, so it is not in the bench, and whether
  it kills the mutant was not run.
- `make lvs` of the flow installation does not serve; LVS is left to the
  sign-off command, where it passes.
- The scan shift simulation of a routed netlist ties every clock pin to its
  port (zero-delay races through the tree's levels otherwise; the tie walks
  through buffers, gates and the tree's inverters, and refuses a pin that
  the port reaches inverted), so the clock tree itself is not exercised
  there; the clock gates' test enable is covered by the simulation of the
  stitched netlist and by timing in shift mode.
