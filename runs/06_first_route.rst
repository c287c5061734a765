.. ===========================================================================
.. 06_first_route.rst
.. First detailed route, fill and GDS of the slice
.. ===========================================================================

============================
Run 06: first detailed route
============================

The back-end stages ran from the placement of run 04 (commit 53f1b83) with
the corrected clock tree, at eight threads, in a build folder of their own
(``make finish BUILD_DIR=build/cts2 PLACED_DB=build/osc_slice/place.odb``).
Global route ended without overflow, and detailed route on met1 to met4
converged in 18 iterations:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 50929.
   [INFO DRT-0199]   Number of violations = 8412.
   [INFO DRT-0199]   Number of violations = 57.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 86 net violations.
   [INFO ANT-0002] Found 6 net violations.
   [INFO ANT-0002] Found 1 net violations.
   Total wire length = 2892456 um.
   Total number of vias = 454146.

Two rounds of diode repair and rerouting took the antenna violations from
86 nets to 1, which is left. The detailed route took 47 minutes in all.
``layout.png`` is the GDS with met2 to met4 shown.

Timing of the final database, with the flow's own extraction (not the
sign-off command's):

.. code-block:: text

   setup_wns (slow)             -0.998 ns
   setup_tns (slow)            -19.055 ns
   hold_wns (fast)              -0.096 ns
   slew_violations                 759

   -0.946  g_lane[1].u_lane.stage3_word[8] -> product_ii[28]
   -0.199  g_lane[1].u_lane.stage2_word[2] -> stage3_word[2]

=========================  ==============  ==============
Figure                     Global route    Detailed route
=========================  ==============  ==============
Setup WNS (slow)           -1.359 ns       -0.998 ns
Hold WNS (fast)            -0.021 ns       -0.096 ns
clk spread (slow)          0.972 ns        1.290 ns
Router violations          n/a             0
Antenna nets               171             1
=========================  ==============  ==============

The clk spread grows after routing (1.29 ns at the slow corner with the
flow's parasitics), and the lane multiply stage and the stage 2 weight
capture of lane 1 fail setup. No timing repair was run on the routed
database. Slew violations (759) are on long signal nets that repair at
global route did not reach. Hold is not repaired at this stage.

The sign-off command's layout and logic checks on this database
(``signoff run signoff/osc_slice.toml --only
placement,macros,grid,routing,antenna,size,structure``, the database and
GDS copied to the configured paths):

.. code-block:: text

   PASS  size         2 of 2 items passed, 9 s
   PASS  structure    7 of 7 items passed, 23 s
   PASS  placement    4 of 4 items passed, 62 s
   PASS  grid         7 of 7 items passed, 78 s
   FAIL  antenna      0 of 1 items passed, 83 s
           fail nets: 1 nets break an antenna rule: net34214 on met3 at _45859_/A (ratio 1662.98, at most 400.00)
   PASS  macros       11 of 11 items passed, 85 s
   PASS  routing      6 of 6 items passed, 244 s
   figures: synth_cells=49796 die_area_um2=6.3097e+06 core_area_um2=6.2038e+06
            cell_area_um2=4.9747e+05 wire_length_um=2.8925e+06

The remaining antenna net is the one that the flow's last check also
reported. Function, timing, power, IR drop, DRC and LVS were not part of
this run.

The timing groups of the sign-off command on the same database
(``--only corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions``):

.. code-block:: text

   PASS  parasitics, corners, constrained, exceptions, sdc
   FAIL  slack        setup/func/ss_100C_1v60: -1.3145 ns, stage3_word[2] to product_ii[59];
                      106 of 8922 endpoints miss
                      output_setup/func/ss_100C_1v60: -0.1447 ns to scan_out[6]
                      hold/func/ff_n40C_1v95: -0.046556 ns, product_ii[4] to stage3_weight[32]/SCD
   FAIL  clocks       slew at tt_025C_1v80: 211.11 ps (at most 150); 1385 of 4139 pins over
   FAIL  electrical   slew at ss_100C_1v60: 1056 pins over, worst 0.91 ns;
                      capacitance: 5 SRAM outputs over, worst 31.32 fF (at most 27.56)

Each miss stands in ``signoff/pending`` with this run named. The next
round is timing repair on the routed database as a scripted ECO stage, a
leaf size that keeps the clock pins under 150 ps at typical, and the
synthesis of the multiply stage (run 05).

The project's clock check over every register and SRAM clock pin, with the
sign-off command's parasitics (``make clock-check``):

=================  ========  ==========  =========  ============
Corner             clk skew  clk insert  clk_reg    clk_reg
                                         skew       insertion
=================  ========  ==========  =========  ============
ss_100C_1v60       1.068     6.189       0.252      2.792
tt_025C_1v80       0.579     3.443       0.119      1.523
ff_n40C_1v95       0.358     2.258       0.073      1.006
=================  ========  ==========  =========  ============

The latest clk sink is ``g_lane[1].u_lane.stage2_word[11]``, behind the
lane 1 stage 2 gate.

The kit's DRC deck through the sign-off command on the GDS
(``--only drc``, 23 minutes):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1377 s
           note: black boxes, not checked inside: sky130_sram_1kbyte_1rw1r_32x256_8, sky130_sram_2kbyte_1rw1r_32x512_8 (the kit's)
           note: density was not checked

Remaining sign-off groups
=========================

The groups not yet run on this database were run later with the same
database and GDS (``--only lvs,power,ir,gatesim,equiv,rtl,crossings,size``,
at commit e65e281, configuration unchanged but for the file paths):

.. code-block:: text

   PASS  size         2 of 2 items passed, 10 s
   PASS  crossings    8 of 8 items passed, 91 s
   PASS  equiv        6 of 6 items passed, 119 s
   PASS  power        4 of 4 items passed, 311 s
   PASS  gatesim      24 of 24 items passed, 418 s
   PASS  rtl          7 of 7 items passed, 533 s
           note: not a full proof: 416 of 13138 compare points rest on 20000 random cycles
   PASS  ir           2 of 2 items passed, 589 s
   PASS  lvs          11 of 11 items passed, 912 s
   figures: power_mw=170.45 macro_power_mw=100.92 clock_power_mw=9.80
            ir_drop_pct=0.511

The power and IR figures rest on the SRAMs' 6 mW each from the
specification and are estimates for that part. The idle power check
(``make idle-power``, the power group with the ``idle`` run) gave:

.. code-block:: text

   sustained    69.526 mW  (clock 9.801 mW)
   idle          6.462 mW  (clock 5.618 mW)
   ratio          9.29 %  (limit 15 %)
   PASS

The scan shift simulation through all eight chains of this final netlist
(``make scan-shift SCAN_DB=build/osc_slice/final.odb SCAN_IDEAL=1``)
first failed: hold repair had put delay cells into the chains, which the
chain tracer did not follow, and in a zero-delay simulation the clock
tree's buffer levels let a value pass two registers in one edge. The
tracer now follows delay cells, and the simulation ties every clock pin to
its port, which leaves the test-mode gates open in shift mode as on the
tree. It then passed:

.. code-block:: text

   chain 0: 579 flops ... chain 7: 83 flops
   SCAN PASS: 5269 bits checked over chains of 83 to 580 flops
