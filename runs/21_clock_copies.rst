.. ===========================================================================
.. 21_clock_copies.rst
.. Copies of long and crowded clock tree cells, smaller gate regions
.. ===========================================================================

==========================================================
Run 21: copied clock tree cells and smaller gate regions
==========================================================

Run 21 keeps the placement and scan chains of runs 17 to 20 and rebuilds
the clock tree, the routes and the closure stage with the flow of commit
22db569 (closure and finish again at commit 0a9b615, whose flow files are
the same). It is the final database.

1. Cause
========

Of the 40 slew misses of run 20 at ss_100C_1v60, 33 were on clock nets,
and the loads of those nets explain them:

============================================  ========  =========  ========
Net (run 20)                                  Loads     Load pF    Slew ns
============================================  ========  =========  ========
``clk_tree_root``, two branches 1.2 mm apart  2         0.48       0.54
``clk_tree_1``, two branches 1.0 mm apart     2         0.51       0.63
``clk_tree_1000``, one region's inverters     8         0.52       0.51
three lane gates' clock nets (sdlclkp_4)      3 to 5    0.12       0.51 to 0.56
============================================  ========  =========  ========

``clkinv_16`` is the largest clock inverter of the library and
``sdlclkp_4`` the largest clock gate, so no sizing mends these nets. Of the
7 signal pins, one was a ``nand4_1`` in front of a repeater that the
closure's second pass had placed, and that pass sizes no drivers.

2. Changes
==========

* Tree cell copies (``flow/clock_leaves.py``). A cell whose net spans more
  than 900 um between inner levels gets a copy for each cluster of loads
  within 200 um, beside the original. A cell with more than four tree cells
  as loads gets a copy for each part of at most four, at the part's
  centroid. Nets are taken from the taps upwards, so that a cell sees the
  copies below it. Every tap keeps its six inverters.
* Gate copies over at most three leaf buffers within 200 um (four within
  300 um before).
* A third closure pass, which sizes drivers again and places no repeaters.

The tree has 232 taps (186 in run 20) and 103 ``clk`` inverters (76), of
them 14 copies.

=====================================  ============  ============
Latest clk register at ss (ns)         Run 20        Run 21
=====================================  ============  ============
Clock stage, placement estimate        4.532         3.705
Global route, after balancing          4.263         3.556
Routed, extracted (route stage)        not taken     4.110
Sign-off parasitics                    4.918         4.121
=====================================  ============  ============

3. Closure
==========

The edits of the three passes are listed in
``build/osc_slice/reports/closure_1_edits.txt``, ``closure_2_edits.txt``
and ``closure_edits.txt``.

=======================================  ========  ========  ========
Figure                                   Pass 1    Pass 2    Pass 3
=======================================  ========  ========  ========
SRAM output buffers                      11        2         0
Clock leaf buffers sized up              23        0         0
Signal drivers sized up                  55        not done  8
Setup sizings                            16        128       2
Hold cells                               19        1         1
Wire repeaters                           0         1         0
SRAM input buffers                       2         0         0
Slew repeaters                           14        13        1
Cells changed, nets routed again         140, 276  142, 239  12, 34
Setup in the pass's session (ns)         +0.052    -0.081    +0.070
Stage time at eight threads              985 s     733 s     449 s
=======================================  ========  ========  ========

The second pass began at -0.528 ns, on the paths from the core reset
synchronizer to ``fwd_tx_data``. The first pass had sized ``place27947``
up (``buf_12`` to ``buf_16``) for slew, and once routed again its net took
1.233 ns to ``place27945`` in place of 0.465 ns:

.. code-block:: text

   route.odb      v place27945/X (sky130_fd_sc_hd__buf_12)  0.465   6.757
   closure_1.odb  v place27945/X (sky130_fd_sc_hd__buf_12)  1.233   7.480
                  ...
                  -0.528   slack (VIOLATED)   fwd_tx_data[10]

The second pass's sizing and a wire repeater on that net brought it to
-0.081 ns, and the third pass to +0.070 ns.

4. Sign-off
===========

``signoff run signoff/osc_slice.toml --record`` on the final database
(``build/signoff/osc_slice``, figures in ``runs/signoff.csv``):

.. code-block:: text

   PASS  slack        setup/func/ss_100C_1v60 +0.076 ns, inv_ready to u_framer.u_beat_gate/GATE
                      output_setup/func/ss_100C_1v60 +0.068 ns, to scan_out[5]
                      hold/func/ff_n40C_1v95 +0.041 ns, to u_core_reset.first_stage/SCD
   PASS  clocks       slew/func/tt_025C_1v80 141.12 ps (at most 150)
   OPEN  electrical   slew/func/ss_100C_1v60: 9 pins over; worst clk_tree_buffer_10_copy_1/A 0.773 ns
                      slew/func/tt_025C_1v80: 5 pins over; worst clk_tree_buffer_10_copy_1/A 0.542 ns
   PASS  drc, lvs, antenna, routing, ir (0.508%, 8.13 mV), power (165.4 mW)
   SIGNOFF OPEN osc_slice (not signed off): 27 passed; open: electrical, goals

Own scripts on the final database: the clock check fails at ss_100C_1v60
(clk skew 0.713 ns, insertion 4.121 ns) and passes at tt_025C_1v80
(0.430 ns, 2.378 ns) and ff_n40C_1v95 (0.257 ns, 1.573 ns); clk_reg has
0.251 ns and 2.173 ns at ss. Scan shift passes (5,909 bits), the
four-state check passes, and idle power is 9.30% of the sustained figure
(6.00 mW against 64.52 mW, clock tree 5.19 and 10.23 mW).

=====================================  ============  ============
Figure                                 Run 20        Run 21
=====================================  ============  ============
Setup, worst (ns)                      +0.022        +0.068
Setup, register to register (ns)       +0.154        +0.076
Hold at ff_n40C_1v95 (ns)              +0.040        +0.041
Slew pins over 0.5 ns at ss            40            9
of them on clock nets                  33            3
Slew pins over 0.5 ns at tt            0             5
clk insertion at ss (ns)               4.918         4.121
clk skew at ss (ns)                    0.696         0.713
Idle power                             8.48%         9.30%
Cell area (um2)                        471,614       474,205
=====================================  ============  ============

5. What is left
===============

* ``clk_tree_1`` (three pins, 0.773 ns at ss and 0.542 ns at tt). Its
  driver stands just above ``u_acc00`` and its loads just below it, 450 um
  apart. The routed net takes 1,236 um round the macro, 671 um of it on
  met2 and 70 um on met1, while the clock nets should stay on met3 and
  met4. Its global route was on met3 and met4 (18 um of met2) until the
  antenna repair of the global-route stage routed it again, which left
  904 um of its guides on met2. Nets that the incremental routes redo
  lose the clock layer range in this version of the router. A trial on the
  final database that took the wires of this net and of two last-level
  nets away, touched a pin of each and routed them again incrementally got
  the same routes back (660 um of met2 on ``clk_tree_1``).
* Two input nets of second-pass repeaters (``net32192``, 0.721 ns, and
  ``net32130``, 0.555 ns), 460 to 480 um from ``buf_16`` and ``buf_12``
  drivers.
* The scan enable of three lane-1 gates (``closure_repeater_0_net35602``,
  four pins, 0.73 ns at ss and 0.51 ns at tt). The third pass was meant to
  place no repeaters, but its slack bar does not stop a net that has no
  timing constraint in the functional mode (infinite slack), and the
  repeater that it placed left the far loads slow.
* Clock skew rose slightly (0.713 ns) while the insertion delay fell by
  0.8 ns; the latest registers are those of lane 1 below region ``1110``.

6. Trials not kept
==================

Each trial below ran the clock and global-route stages from the stitched
database of run 21 in a scratch build folder at six threads.

=====  ==============================================  ===========  ==================================
Trial  Change                                          Clock stage  Global route
                                                       latest ns
=====  ==============================================  ===========  ==================================
A      two halvings per level (four inverters to a     3.636        stopped (GRT-0703 in repair)
       tap), spread 0.457 ns against 0.338
B      a diode at every top-tree input in the clock    not taken    top-tree guides on met1 and met2:
       stage; clock cells held in place during the                  12,800 um against 11,764
       global-route stage's legalization
C      last-level groups within 200 um                 3.867        gate clock pins at tt 0.17 ns
                                                                    (0.25 in run 21), one region net
                                                                    0.31 ns at tt
D      C, and copies for tree cells whose loads        3.592        stopped (GRT-0703 in repair)
       spread over 400 um (72 copies)
=====  ==============================================  ===========  ==================================

Trial B then ran through the whole flow as run 22 (commit 1f55990). Its
global route matched the trial (clk 3.155 to 3.500 ns at ss, setup
+0.041 ns, hold +0.053 ns, no overflow), but detailed routing stopped after
its optimization iterations:

.. code-block:: text

   Error: clk_tree_1011 3 pin not visited #guides = 52
   Error: u_swap.u_block_gate.enable 1 pin not visited #guides = 4
   Error: checkConnectivity break, net u_swap.u_block_gate.enable
   [ERROR DRT-0206] checkConnectivity error.

The errors name clock nets and some signal nets next to the held cells.
The change was taken out (commit 71f2f92) and run 22 is not kept.

A further trial of the leaves stage alone placed each long-branch copy
halfway between the cell that feeds it and its cluster, just outside any
macro there. The copies then no longer stood together, so the level above
copied again for each of them, and the port buffer's net took six root
inverters; it went no further than the leaves stage.

A closure stage that balanced the taps once more on the routed parasitics
(commit 88b3f82, 54 delay cells ahead of 53 taps whose earliest register
trailed the latest by more than 0.5 ns) was run on run 21's routes. Its
second pass stopped with a segmentation fault in ``repair_antennas``
(``RepairAntennas::setDiodeLoc``), so the skew that it aimed at was not
measured, and the step was taken out again (commit 0a9b615). A first
closure attempt of run 21 stopped with a Tcl error because its script
changed while the pass ran; it is not counted.

Run 21 was made by ``make finish`` in the build folder of run 20, from the
stitched database on; it has not been rebuilt from a clean checkout.
