.. ===========================================================================
.. 27_tree_guides.rst
.. Top-tree guides at global route, the advance trunk with drivers
.. ===========================================================================

======================================================================
Runs 27 to 31: top-tree guides at global route, the trunk with drivers
======================================================================

Run 26 (``runs/26_advance_trunk.rst``) left the top-tree net
``clk_tree_1`` on met1 and met2 and stopped in the second closure pass on
OpenROAD's ``repair_antennas`` fault. Runs 27 to 29 are ``make`` from clean
checkouts of the flow that mends both; run 31 is run 29 with the closure
stage run again (section 7), and run 30 is a clean rebuild of run 28
(section 8):

=====  =======  ======================================  =====================
Run    Commit   Flow                                    Reached
=====  =======  ======================================  =====================
27     fa2f593  trunk of run 26, top-tree guides step,  stopped in the reroute
                second closure pass without             step (antenna on an
                ``repair_antennas``                     SRAM pin)
28     052fe20  run 25's placement flow (no trunk),     final, sign-off
                top-tree guides step                    (section 5)
29     9ca4429  trunk with a buffer beside each cone    final; ``scan_out[5]``
                driver over 400 um, diodes beside       0.18 ns short, not
                macro pins                              kept
31     78c0428  as run 29, with the reroute step after  final, sign-off; the
                the first closure pass too              final database
=====  =======  ======================================  =====================

1. What took ``clk_tree_1`` down to met1 and met2
==================================================

The global-route stage was run again on run 26's clock-tree database with a
probe after each step that measured the guides of five top-tree nets,
three of which the table gives (guide length on met1 and met2 / on met3
and met4, um; a guide counts its extent less one global cell):

==============================  ============  ==============  =============
Step of ``flow/groute.tcl``     clk_tree_1    clk_tree_110_3  clk_tree_111_1
==============================  ============  ==============  =============
Global route                    0 / 1359      0 / 1580        117 / 434
Tap balancing, round 0          0 / 1359      0 / 1580        358 / 220
Tap balancing, rounds 1 and 2   0 / 1359      0 / 1580        358 / 220
Timing repair                   0 / 1359      200 / 1414      358 / 220
Antenna repair                  1055 / 317    552 / 828       345 / 234
==============================  ============  ==============  =============

The first global route keeps the clock nets on met3 and met4. Every later
step routes the nets that it touched again incrementally, and this
OpenROAD version's incremental global route does not keep the clock layer
range; the antenna repair, which adds diodes to the tree's long nets and
routes them again, moved the most.

2. The guides step
==================

The global-route stage now ends with ``flow/reroute.py`` in its guides
mode (``REROUTE_MODE=guides``): every top-tree net (driven by a
``clkinv_16``) with more than ``GROUTE_TREE_LOW_GUIDE`` (200 um) of guides
on met1 and met2 gets new guides on met3 and met4 from the script's own
path search over the global-route grid, the search that the reroute step
of the closure stage already used on routed nets. The detailed router
follows the guides. The stage's timing report is written before the step,
so it still shows the incremental routes' layers.

=====  ======================================================  ============
Run    Nets given met3 and met4 guides                         clk_tree_1
                                                               after route,
                                                               met1+met2 um
=====  ======================================================  ============
26     (no step)                                               1008
27     6: clk_tree_1 (1056 um), clk_tree_110_3, 1_copy_1,      3
       111_1, 11_copy_1, 101_copy_1
28     3: clk_tree_101_7 (635 um), clk_tree_110_3, 1_copy_1    48
29     7: clk_tree_1 (614 um), clk_tree_101_7, 1_copy_1,       3
       110_0, 110_3, 101_copy_1, 10_copy_4
=====  ======================================================  ============

The detailed-route stage's own antenna repair routes its nets again in the
same way: in run 28 ``clk_tree_101_7`` came out of that stage with 844 um
on met1 and met2, and the reroute step between the second and the third
closure pass took it back to 27 um.

The second closure pass no longer calls ``repair_antennas`` (the fault of
run 26); the reroute step after it puts a diode beside each pin over the
ratio and routes the net again on its own guides. Run 25 had no antenna
violation after the second pass's detailed route, so this leaves its
result as it was.

3. Run 27: the trunk of run 26 with the guides step
===================================================

Figures are the flow's own reports (setup at ss_100C_1v60 with the
constraints' derates, hold at ff_n40C_1v95; ``clk`` arrivals over all
sinks at ss). The global-route report is written before the guides step,
so it equals run 26's.

======================================  ==================  ==================
Figure                                  Run 26              Run 27
======================================  ==================  ==================
Global route, setup / hold              -0.063 / -0.043     -0.063 / -0.043
First closure pass, setup / hold        -0.082 / +0.015     -0.196 / +0.040
First closure pass, ``clk`` latest,     3.656, 0.873        3.283, 0.566
spread
Second closure pass, setup / hold       stopped             -0.196 / +0.041
======================================  ==================  ==================

The clock came back to run 25's figures (3.329 ns latest, 0.539 ns spread
at its first closure pass). The setup miss after the second pass was the
output port ``scan_out[6]`` (-0.20 ns, read as the closure stage reads
it: parasitics first, then the constraints in the functional mode). The
advance paths had +0.13 ns there (``u_acc10`` and ``u_frm0`` chip
selects); read in the order of the flow's stage reports, which take
another reference register for the port budgets, the same paths showed
-0.088 and -0.083 ns. The path to ``u_acc10``'s ``csb1`` runs from the
``a21oi_4`` that drives it through seven wire buffers of timing repair
(``buf_2`` to ``clkbuf_16``, one every 110 um or so) over 850 um, which
take 1.65 ns:

.. code-block:: text

   12.373 v _37512_/Y (sky130_fd_sc_hd__a21oi_4)        (1696.9, 666.4) um
   12.723 v wire32023/X (sky130_fd_sc_hd__clkbuf_16)    (1808.7, 669.1)
   12.989 v wire32022/X (sky130_fd_sc_hd__buf_6)        (1928.8, 669.1)
   13.229 v wire32021/X (sky130_fd_sc_hd__buf_8)        (2040.6, 669.1)
   13.557 v wire32016/X (sky130_fd_sc_hd__buf_2)        (2068.6, 576.6)
   13.879 v wire32015/X (sky130_fd_sc_hd__buf_4)        (2079.2, 451.5)
   14.127 v wire32014/X (sky130_fd_sc_hd__buf_6)        (2079.2, 340.0)
   14.371 v wire32013/X (sky130_fd_sc_hd__buf_6)        (2079.2, 228.5)
   14.375 v u_acc10.u_macro/csb1

The trunk script buffered only cone nets longer than 1.2 mm
(``TRUNK_SEGMENT``), so every shorter cone net was left to timing repair.

The reroute step then stopped: one antenna violation (``net32099`` at
``u_w10.u_macro/din0[2]``, met4 side-area ratio 11,327 against 3,830) was
left after four rounds, because the script put each round's diode at the
load instance's origin, which for a macro lies far from the pin. Diodes
for macro pins now go beside the pin.

4. The trunk with drivers: trial at placement
=============================================

``flow/advance_trunk.tcl`` now puts a ``buf_16`` beside the driver of
every cone net with a sink group more than ``TRUNK_DRIVE`` (400 um) away,
and a chain every 1.2 mm as before. The trial ran the trunk and the
placement stage on the global placement of runs 17 to 25 (runs 27 to 29
rebuilt it unchanged) at four threads
and timed the paths from ``inv_ready`` with placement parasitics and ideal
clocks (slack in ns at ss_100C_1v60):

==========================================  ===============  ===============
Endpoint                                    Drive 1200 um    Drive 400 um
                                            (run 27)         (run 29)
==========================================  ===============  ===============
Trunk buffers                               2                13
``u_frm0`` chip select ``csb1``             +0.56            +1.29
``u_acc00`` ``csb1``                        +0.66            +2.17
``u_acc10`` ``csb1``                        +0.76            +2.16
Framer ``read_pending`` register            +0.81            +0.90
Framer ``reading`` register                 +1.08            +0.89
Framer beat gate                            +1.53            +1.33
Worst ``inv_ready`` endpoint                +0.56            +0.89
==========================================  ===============  ===============

The chip selects gain 0.5 to 1.4 ns; the beat gate and the framer's
``reading`` register lose 0.2 ns to the buffer that now stands on their
net.

5. Run 28: run 25's placement flow with the guides step
=======================================================

``make signoff`` from a clean checkout of commit 052fe20 (no trunk). Its
stages to global route equal run 25's; the guides step gave three top-tree
nets new guides, and the routes and the closure differ from there.

======================================  ===============  ===============
Figure                                  Run 25           Run 28
======================================  ===============  ===============
Global route, setup / hold              +0.063 / +0.041  +0.063 / +0.041
First closure pass, setup / hold        +0.087 / +0.044  -2.695 / +0.046
Second closure pass, setup / hold       +0.084 / +0.040  -0.020 / +0.044
Third closure pass, setup / hold        +0.094 / +0.045  +0.109 / +0.045
Sign-off setup (worst, ss)              +0.089           +0.106
Sign-off hold (worst, ff)               +0.045           +0.044
Sign-off clock skew, ``clk``            0.480            0.456
Clock check at ss: skew, insertion      0.480, 3.495     0.479, 3.491
Power, cell area                        165.49 mW,       165.47 mW,
                                        474,387 um2      474,446 um2
Idle power                              8.47%            8.47%
======================================  ===============  ===============

The first pass's -2.695 ns came from its own incremental route: before it,
its sizing had reached +0.111 ns, and the second pass's sizing took the
net's driver chain back to -0.020 ns. The sign-off command failed run 28
only on ``record``: the count of excepted endpoints (2,802 against run
25's 2,730) is recorded exactly. Every other group passed but the
throughput goal, and the own scripts passed (clock check at every corner,
scan shift, four-state check, idle power 8.47%).

6. Run 29: the trunk with drivers
=================================

``make finish`` from a clean checkout of commit 9ca4429: the trunk of
section 4 (13 ``buf_16``, all 13 still in the final database), the guides
step, the second closure pass without ``repair_antennas`` and diodes beside
macro pins. Setup at the closure passes is read as the closure stage reads
it (parasitics first, then the constraints in the functional mode).

======================================  ===============  ===============
Figure                                  Run 28           Run 29
======================================  ===============  ===============
Global route, setup / hold              +0.063 / +0.041  +0.057 / +0.023
Global route, ``clk`` latest, spread    3.176, 0.431     3.155, 0.416
First closure pass, setup / hold        -2.695 / +0.046  -1.398 / +0.037
Second closure pass, setup / hold       -0.020 / +0.044  -0.169 / +0.041
Third closure pass, setup / hold        +0.109 / +0.045  -0.179 / +0.042
Third closure pass, ``clk`` latest,     3.312, 0.526     3.274, 0.527
spread
Third closure pass, framer beat gate    +0.11            +0.21
Third closure pass, ``u_frm0``          +0.17            +0.30
``csb1``
======================================  ===============  ===============

The advance paths kept 0.2 ns and more, 0.1 ns more than without the
trunk (run 28's worst path overall is the beat gate's, +0.106 ns at
sign-off). The miss is the output port ``scan_out[5]``, whose path
runs from the last register of chain 5 in lane 1 through ten buffers to
the port (the constraints give it 8 ns of output delay in the functional
mode). After the first pass's incremental route, one of its nets
(``wire33654`` to ``wire33653``) carried 0.576 pF and took 1.55 ns; the
second pass put a ``buf_16`` repeater on it, which then stayed on the path
as an eleventh stage once the net was routed short again, and the path
ended 0.18 ns short. Run 28's first pass had the same kind of net
(``wire34896``, 0.862 pF, 4.1 ns to a first-pass repeater), which its
second pass and reroute step mended. The reroute step, which routes such
nets again on met3 and met4, therefore also runs after the first pass
since commit 78c0428.

7. Run 31: the reroute step after the first pass
================================================

Run 31 is run 29's routed database with the closure stage and finish run
again with the flow of commit 78c0428, by ``make finish -o
build/osc_slice/route.odb`` in a copy of run 29's build folder (the stages
before it have the same inputs but for the closure recipe in
``flow/backend.mk``). Its first closure pass equals run 29's byte for byte.
The new reroute step after it routed 22 nets again on met3 and met4, among
them ``net33651`` (``wire33654`` to ``wire33653``: 1,584 um on met1 and
met2 with 1.78 ns of slew at its load, then 23 um), and added one repeater
and three diodes (0 antenna violations left); it took 21 minutes, most of
them in detailed routing. The reroute step after the second pass then had
nothing to do.

======================================  ===============  ===============
Figure                                  Run 29           Run 31
======================================  ===============  ===============
Second closure pass, setup / hold       -0.169 / +0.041  +0.043 / +0.040
Third closure pass, setup / hold        -0.179 / +0.042  +0.045 / +0.040
Third closure pass, ``clk`` latest,     3.274, 0.527     3.281, 0.540
spread
======================================  ===============  ===============

Sign-off of run 31 (``signoff run signoff/osc_slice.toml --record``):
SIGNOFF OPEN, 27 groups passed, open: the throughput goal; ``record`` not
compared, since this run wrote ``runs/signoff.csv``.

=========================================  ================  ================
Figure                                     Run 28            Run 31
=========================================  ================  ================
Setup, worst (ss, functional mode)         +0.106            +0.041
                                           (beat gate)       (``scan_out[5]``)
Output port ``scan_out[5]``                +0.138            +0.041
``inv_ready`` to the framer's beat gate    +0.106            +0.209
``inv_ready`` to ``u_frm0`` ``csb1``       +0.171            +0.300
Setup in shift mode (ss)                   +0.702            +0.845
Hold, worst (ff)                           +0.044            +0.041
Clock skew (sign-off)                      0.456             0.465
Clock check at ss: skew, insertion         0.479, 3.491      0.488, 3.447
Clock check at tt, ff: skew                0.276, 0.171      0.298, 0.198
Power                                      165.47 mW         165.40 mW
Cell area                                  474,446 um2       474,456 um2
IR drop                                    0.51%             0.51%
Idle power                                 8.47%             8.29%
DRC, LVS, antennas                         pass              pass
=========================================  ================  ================

The four-state check and the scan shift simulation of the final netlist
passed. Run 31 keeps 0.1 ns more on the advance paths than run 28 and
0.044 ns more clock insertion margin at ss, and 0.065 ns less on the worst
path, the output port ``scan_out[5]`` (the last register of chain 5 lies
in lane 1, far from its port). It is the final database.

8. Rebuilds from clean checkouts
================================

``make finish`` from a clean checkout of commit c2e330b (run 30; its
default flow has no trunk, ``ADVANCE_TRUNK=0``) rebuilt every ``.odb`` of run 28,
``final.v`` and ``final.def`` byte for byte, in 78 minutes at eight
threads; run 28 itself came from commit 052fe20, and the commits between
them change the trunk script and the diode placement for macro pins, which
neither stage of run 28 used.

``make finish`` from a clean checkout of commit 78c0428 rebuilt every
``.odb`` of run 31, from ``synth.odb`` through ``trunk.odb``, the closure
passes and reroute steps to ``final.odb``, and ``final.v`` and
``final.def``, byte for byte, in 90 minutes at eight threads (beside other
runs). The sign-off command was not run on that checkout; its inputs are
the same files.
