# OSC slice

The overlap-save combiner slice of a transparent satellite payload processor.
It frames four uplink sample streams into overlapping 256-sample blocks for
the forward transform, multiplies the returned bins by one complex weight per
path and downlink beam, moves each product by a per-input bin offset, sums
the four inputs per beam and streams both combined spectra to the inverse
transform. It is one flat block, `osc_slice`, in sky130hd with ten kit SRAM
macros, clocked at 83.33 MHz.

![Routed slice, met2 to met4](runs/layout.png)

**Status: not signed off (SIGNOFF OPEN).** The final database is that of
run 25 (commit 74fcc77): the placement and scan chains of runs 17 to 23, a
clock tree with one stage less to the taps than before (run 24, commit
87feb2b), and a closure stage that also takes delay cells from late clock
taps. `make signoff` from a clean checkout of commit be715e3 rebuilds it
byte for byte. The sign-off command passes 28 groups, among them setup and hold in
both modes at every corner, slew, clocks, antennas, DRC, LVS, power and IR
drop. One group stays open, with its row in `signoff/pending`: the
throughput goal (576 cycles per block against 512, design review finding
13). The clock tree meets both targets at the slow corner (skew 0.480 ns
against 0.6, insertion 3.495 ns against 3.5). The scripted advance trunk
is built but not in the final database (run 26, open items). The table
says which figures are measured and by which run (`runs/`).

**RTL freeze:** commit af38524, the RTL of the final database. After it, an
RTL change needs a reason from a report, a review finding or a failing test.

## Targets and results

The table compares the requirements' targets with the latest measured figure.
Each figure names the run (see `runs/`) and the commit it comes from.

| Target | Requirement | Measured | Run, commit |
|---|---|---|---|
| Cycle behaviour | equal to the reference model at every port | 12 of 12 bench runs cycle-exact (696,283 clk cycles) on RTL, coverage and mutants pass; gate-level runs pass on the synthesized and final netlists; equivalence and RTL match pass | run 25 sign-off, 74fcc77 (cycle count from the bench logs of run 23) |
| Throughput | 512 cycles per block (31.25 Msps) | 576 cycles per block (27.78 Msps), open | bench `workload` |
| Core clock | 83.33 MHz at ss, 1.60 V, 100 C, OCV 5% | setup met in both modes at every corner: +0.089 ns worst at ss (`inv_ready` to the framer's beat gate), +0.103 ns on output ports (`scan_out[5]`), TNS 0 | run 25 sign-off, 74fcc77 |
| Register clock, shift clock | 20 MHz asynchronous, 25 MHz | clk_reg paths and shift mode met at every corner | run 25 sign-off, 74fcc77 |
| Hold | 50 ps uncertainty, at ff too | +0.045 ns worst over all modes and corners | run 25 sign-off, 74fcc77 |
| Clock tree | skew 0.6 ns, insertion 3.5 ns | clk at ss: skew 0.480 ns and insertion 3.495 ns, both met (run 23: 0.451 and 3.853); 0.284 and 1.999 ns at tt; clk_reg 0.315 and 2.066 ns at ss; clock pins within the 150 ps slew limit at tt (139 ps) | `make clock-check` and sign-off, run 25, 74fcc77 |
| Slew, load, fanout | constraints' 0.5 ns slew, Liberty loads | met at every corner and mode, worst 0.488 ns at an SRAM address pin at ss | run 25 sign-off, 74fcc77 |
| Idle power | at most 15% of sustained | 8.47% (5.47 mW idle against 64.62 mW sustained, standard cells and clock tree) | `make idle-power`, run 25, 74fcc77 |
| Outline | rectangle 1.2:1, 46% starting utilization | core 2728.3 x 2273.9 um (1.200), 45.9% | run 01c, 237e272 |
| Layers | signals met1 to met4, met5 power | routed on met1 to met4; router violations 0, antenna nets 0 | run 25, 74fcc77 |
| Static IR drop | 3% per rail, SRAM at 6 mW | 0.51% (8.2 mV); the SRAMs' share is an estimate | run 25 sign-off, 74fcc77 |
| Layout checks | sign-off placement, macros, grid, routing, antenna, DRC, LVS | all pass (kit DRC deck, LVS with the SRAMs as black boxes) | run 25 sign-off, 74fcc77 |
| ECO | throttle, at most 200 cells | not started | |
| Size | about 36,000 cells | 41,050 synthesized cells with the 10 SRAMs (41,040 standard cells at sign-off), 0.274 mm2 (limit file: 72,000) | run 25, 74fcc77 |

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
| `make trunk`, `make ... ADVANCE_TRUNK=1` | the scripted advance trunk (`flow/advance_trunk.tcl`, plan 11.2) on the global placement; with `ADVANCE_TRUNK=1` the placement stage starts from it (run 26, not kept) |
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
- The clock insertion delay at the slow corner meets its target by 5 ps
  only (3.495 ns against 3.5, with the constraints' 5% late derate, on the
  sign-off command's parasitics). The latest registers hang below taps
  without delay cells, and every cell on their paths is the largest of its
  family (`runs/24_clock_stages.rst`). A routing that comes out a little
  slower can miss it again; `make clock-check` fails the run then.
- OpenROAD's `repair_antennas` stops with a segmentation fault
  (`grt::RepairAntennas::setDiodeLoc`) on a database whose nets were routed
  again on the closure stage's own guides, so the third closure pass leaves
  antennas to the diode rounds of `flow/reroute.py`
  (`runs/23_reroute.rst`). The global router of this version drops the
  clock layer range (met3 and met4) when it routes a net again
  incrementally; `flow/reroute.py` restores the top-tree nets after the
  second pass, but any net that the third pass routes again is left to the
  global router.
- The scripted, placed trunk for `advance` (plan section 11.2) is built by
  `flow/advance_trunk.tcl` but is not in the final database. Run 26
  (commit 767dfed, from a clean checkout) placed the decision at the median
  of its 19 endpoints and two `buf_16` on its 1.5 mm net to the framer; the
  worst `inv_ready` endpoint after the first closure pass was +0.025 ns
  against run 25's +0.087 ns, the changed placement left the top-tree net
  `clk_tree_1` on met1 and met2 after global routing (clock spread
  0.873 ns against the 0.6 ns target), and the second closure pass stopped
  on OpenROAD's `repair_antennas` fault (`runs/26_advance_trunk.rst`). The
  default flow leaves the net to timing repair's buffering, as in run 25
  (setup +0.089 ns at sign-off to the framer's beat gate); the trunk is a
  stage taken with `ADVANCE_TRUNK=1`. Taking it needs the global-route
  stage to route top-tree nets again on met3 and met4.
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
  rebuilt them byte for byte again (84 minutes). The global-route stage's setup repair no longer removes
  buffers, since with the new tree that move stopped the run (GRT-0703).
- The flow's own stage reports read the constraints before any parasitics,
  so their port budgets take another reference register than sign-off's
  and their setup figures differ from sign-off's by up to 0.3 ns on port
  paths (`runs/15_closure.rst`); only the closure stage reads them in
  sign-off's order.
- The ECO revision (throttle) is not started; its provisions are in the
  base RTL (plan section 8).
- Synthesized size is 41,050 cells against the planned 36,000, with the
  carry-save lane products (`runs/10_carry_save.rst`).
- The hand-off views (`make views`) are built from the database of run 25,
  one corner a session; they have not been read back at a higher level.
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
