# OSC slice

The overlap-save combiner slice of a transparent satellite payload processor.
It frames four uplink sample streams into overlapping 256-sample blocks for
the forward transform, multiplies the returned bins by one complex weight per
path and downlink beam, moves each product by a per-input bin offset, sums
the four inputs per beam and streams both combined spectra to the inverse
transform. It is one flat block, `osc_slice`, in sky130hd with ten kit SRAM
macros, clocked at 83.33 MHz.

![Routed slice, met2 to met4](runs/layout.png)

**Status: not signed off.** The final database is that of run 10 (commit
af38524). The sign-off command passes on function, logic, layout, DRC, LVS,
power and IR drop; it leaves setup open on four advance paths to the framer
(-0.101 ns), the clock pin slew at the typical corner, and slew and SRAM
output load limits on long routed nets. The clock tree misses its insertion
and skew targets at the slow corner. The table says which figures are
measured and by which run (`runs/`). Every miss stands in `signoff/pending`.

**RTL freeze:** commit af38524, the RTL of the final database. After it, an
RTL change needs a reason from a report, a review finding or a failing test.

## Targets and results

The table compares the requirements' targets with the latest measured figure.
Each figure names the run (see `runs/`) and the commit it comes from.

| Target | Requirement | Measured | Run, commit |
|---|---|---|---|
| Cycle behaviour | equal to the reference model at every port | 12 of 12 bench runs cycle-exact (696,283 clk cycles) on RTL, coverage and mutants pass; gate-level runs pass on the synthesized and final netlists; equivalence and RTL match pass | run 10 sign-off, af38524 |
| Throughput | 512 cycles per block (31.25 Msps) | 576 cycles per block (27.78 Msps), open | bench `workload` |
| Core clock | 83.33 MHz at ss, 1.60 V, 100 C, OCV 5% | sign-off setup -0.101 ns on 4 of 9,934 endpoints, all from `inv_ready` to the framer; the lane stages meet timing | run 10, af38524 |
| Register clock, shift clock | 20 MHz asynchronous, 25 MHz | clk_reg paths and shift mode met at both corners | run 10, af38524 |
| Hold | 50 ps uncertainty, at ff too | +0.026 ns worst over all modes and corners | run 10, af38524 |
| Clock tree | skew 0.6 ns, insertion 3.5 ns | clk 0.880 ns skew and 5.784 ns insertion at ss, both missed; 0.507 and 3.242 ns at tt; clk_reg 0.154 and 2.612 ns at ss | `make clock-check`, run 10, af38524 |
| Idle power | at most 15% of sustained | 8.52% (5.42 mW idle against 63.56 mW sustained, standard cells and clock tree) | `make idle-power`, run 10, af38524 |
| Outline | rectangle 1.2:1, 46% starting utilization | core 2728.3 x 2273.9 um (1.200), 45.9% | run 01c, 237e272 |
| Layers | signals met1 to met4, met5 power | routed on met1 to met4; router violations 0, antenna nets 0 | run 10, af38524 |
| Static IR drop | 3% per rail, SRAM at 6 mW | 0.51% (8.1 mV); the SRAMs' share is an estimate | run 10, af38524 |
| Layout checks | sign-off placement, macros, grid, routing, antenna, DRC, LVS | all pass (kit DRC deck, LVS with the SRAMs as black boxes) | run 10, af38524 |
| ECO | throttle, at most 200 cells | not started | |
| Size | about 36,000 cells | 41,050 synthesized cells, 0.274 mm2 (limit file: 72,000) | run 10, af38524 |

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
| `make stitch cts groute route finish` | scan chains, clock tree, global and detailed route, fill and GDS |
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
- Setup on the advance paths from `inv_ready` (east edge) to the framer
  and its buffers in the north-west corner: -0.101 ns on four endpoints in
  run 10. An enable on the beat count and a nearer `inv_ready` pin (run 13)
  and stronger clock leaves (run 12) moved the routed clock spread more than
  they gained, and were not kept.
- The scripted, placed trunk for `advance` (plan section 11.2) is not
  built: the flow leaves the net to timing repair's buffering. It is the
  next step against the advance misses.
- Repair after routing: the DRT-1010 stop of runs 08 and 11 came from
  extraction reordering the routed wires; with extraction in a session of
  its own, repair and an incremental route ran clean (run 14,
  `flow/repair.tcl`). At sign-off that database was worse than run 10
  (setup -0.112 ns on the same four endpoints, overloaded new `wire*`
  buffers, one 3.7 ns slew, clk port skew 0.504 ns), so the stage is a
  script run by hand and not part of the flow.
- Clock insertion delay and skew at the slow corner (5.78 ns and 0.88 ns):
  three tree structures (`runs/02_clock_tree.rst`, `runs/07_top_tree.rst`)
  stay above 5 ns, since the clock taps span the whole die and every stage
  drives long wires. At the typical corner both targets are met.
- Slew misses against the constraints' 0.5 ns at the slow corner (723
  pins, on long signal nets with their antenna diodes and on clock
  balancing cells), SRAM output load on three `u_acc00` pins, and clock
  pin slew at the typical corner on 148 pins.
- The ECO revision (throttle) is not started; its provisions are in the
  base RTL (plan section 8).
- Synthesized size is 41,050 cells against the planned 36,000, with the
  carry-save lane products (`runs/10_carry_save.rst`).
- The hand-off views (`make views`) were built from the database of run
  10, one corner a session; they have not been read back at a higher level.
- `make signoff` ran end to end once, from a clean clone of commit
  5af03eb (run 14, with the repair stage then in the flow): flow to GDS,
  sign-off command (OPEN), four-state check and scan shift passed, and the
  clock check failed at ss_100C_1v60 and stopped the target before the
  idle power check. The target now runs every own script and fails at the
  end. It has not been run again on the flow of run 10; the idle power
  figure comes from the separate run on run 10.
- Mutant survivor: the front end's check that the synchronized acknowledge
  is low before a new request cannot be reached by any legal request at
  these clock ratios; it guards other ratios and stays as a listed weakness.
- `make lvs` of the flow installation does not serve; LVS is left to the
  sign-off command, where it passes.
- The scan shift simulation of a routed netlist ties every clock pin to its
  port (zero-delay races through the tree's buffer levels otherwise), so the
  clock tree itself is not exercised there; the clock gates' test enable is
  covered by the simulation of the stitched netlist and by timing in shift
  mode.
