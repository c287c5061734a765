.. ===========================================================================
.. 26_advance_trunk.rst
.. The scripted advance trunk, not kept
.. ===========================================================================

==================================
Run 26: the scripted advance trunk
==================================

Run 26 is ``make signoff`` from a clean checkout of commit 767dfed, whose
placement stage started from ``flow/advance_trunk.tcl`` (plan 11.2). It
stopped in the second closure pass, and its clock tree missed the skew
target before that, so it is not kept. Since commit f8ea064 the trunk is a
stage of its own, taken with ``make ... ADVANCE_TRUNK=1``; the default
flow is that of run 25.

1. What the trunk holds
=======================

``flow/advance_trunk.tcl`` traced the cone of ``inv_ready`` in the globally
placed design: 23 nets, 22 cells and 20 endpoints (six clock gates, ten
SRAM chip selects, four registers). The lane clock gates and the weight
macros' selects are not in it, because ``lane_advance`` reduces to the
registered ``lane_cycle`` (plan 11.2). It removed the 28 buffers that
timing-driven global placement had put in the cone, took ``_31906_``
(driven by the ``nor3_4`` ``_37041_``, 19 endpoints) as the decision, moved
that cell and the ``a2111oi_4`` that feeds only it to the median of the
decision's endpoint pins, (1661.9, 770.6) um, which lies on the
accumulator macro ``u_acc00``, so to the nearest free site at
(1661.9, 730.6) um, and buffered the one cone net longer than 1.2 mm:

.. code-block:: text

   net _31906_: 1 sinks 1509.0 um from _37041_, 2 buffers:
     advance_trunk_31582 (1662.1, 730.6), advance_trunk_31581 (907.6, 730.6)
   trunk: 2 buffers (sky130_fd_sc_hd__buf_16)

Both buffers remained to the first closure pass (``advance_trunk_cells``
in every stage report).

2. Trials at placement
======================

Each trial ran the trunk script and the placement stage on the global
placement of runs 17 to 25, at four threads, and timed the paths from
``inv_ready`` with placement parasitics and ideal clocks (slack in ns at
ss_100C_1v60). The framer's beat gate is the endpoint that binds once the
clock tree is built, since its clock arrives about 1 ns before the
registers'.

======  ==============================================  ==========  ========
Trial   Trunk                                           Worst       Beat
                                                        endpoint    gate
======  ==============================================  ==========  ========
base    none (timing repair's buffers), run 25 flow     +0.80       +1.23
t1      buf_12 every 450 um, cone and trunk nets        -0.14       +0.23
        dont_touch
t2      as t1, trunk nets only dont_touch               +0.05       +0.63
t3      as t2, first buffer beside the driving cell     +0.31       +0.94
t5      as t3, 700 um                                   +0.53       +1.24
t4      as t3, buf_16 every 900 um                      +0.63       +1.35
t7      as t3, buf_16 every 1200 um                     +0.56       +1.53
t8      as t7, no buffer beside the driving cell        -0.39       +0.37
t6      as t4, no buffer beside the driving cell,       stopped
        trunk nets dont_touch
t9      as t7, trunk buffers dont_touch                 stopped     
run 26  as t7, nothing dont_touch                       +0.56       +1.53
======  ==============================================  ==========  ========

In t1 the ``nor3_4`` decision drove a dont_touch net of 0.10 pF, which
repair could not buffer: its slew was 1.65 ns and its delay 1.46 ns. With
the driver's net free (t2), repair put four small buffers between the
decision and a trunk buffer 377 um away (1.1 ns); a trunk buffer beside
the driving cell (t3) removed them. Longer steps of ``buf_16`` need fewer
stages, and wire delay over 1.2 mm is small against a cell's delay at this
corner. dont_touch is not usable with this OpenROAD: on nets,
``repair_timing`` stopped with ODB-0372 when it moved a pin off one (t6);
on the buffers, ``repair_design`` stopped with RSZ-3006 and
``global_connect`` left their supplies open (ODB-0383, t9).

3. Figures by stage
===================

Flow extraction, setup at ss_100C_1v60 with the constraints' derates, hold
at ff_n40C_1v95; ``clk`` arrivals over all sinks at ss. Run 25's figures
come from the clean rebuild of commit be715e3 (section 5), which equal
run 25's.

==========================================  ===============  ==================
Figure                                      Run 25           Run 26
==========================================  ===============  ==================
Global route, setup / hold                  +0.063 / +0.041  -0.063 / -0.043
Global route, ``clk`` latest, spread        3.176, 0.431     3.309, 0.542
Global route, ``inv_ready`` to beat gate    +0.178           +0.352
Global route, ``inv_ready`` to ``u_frm0``   +0.263           +0.094
Detailed route, setup / hold                +0.080 / -0.019  +0.305 / -0.142
First closure pass, setup / hold            +0.087 / +0.044  -0.082 / +0.015
First closure pass, ``clk`` latest, spread  3.329, 0.539     3.656, 0.873
First closure pass, worst ``inv_ready``     +0.087           +0.025
Second closure pass                         done             segmentation fault
==========================================  ===============  ==================

4. Cause
========

* The trunk moved slack between the advance endpoints but not the worst
  of them: the beat gate gained 0.17 ns at global route, the framer
  buffer's select lost as much, and after the first closure pass the worst
  ``inv_ready`` endpoint had +0.025 ns against run 25's +0.087 ns.
* With the changed placement, the guides that the global-route stage left
  took the top-tree net ``clk_tree_1`` (``clk_tree_buffer_1`` at
  (1806, 1158) um to the two ``clkinv_16`` at (1804, 700) um) on met1
  (767 um) and met2 (832 um) instead of met3 and met4 (run 25: 875 and
  783 um on met3 and met4). The stage routes incrementally after each
  repair and legalization, and this version's incremental global routing
  drops the clock layer range; which round rerouted the net was not
  traced. After detailed routing that stage took 1.02 ns at ss against
  0.59 ns in run 25, and every tap below it came late: at the
  first closure pass the spread of ``clk`` was 0.873 ns, over the 0.6 ns
  target, and the latest sink 3.656 ns, over 3.5 ns. ``flow/reroute.py``,
  which routes top-tree nets again on met3 and met4, runs only after the
  second closure pass.
* The second closure pass stopped in OpenROAD's ``repair_antennas``
  (``grt::RepairAntennas::setDiodeLoc``, segmentation fault) on one net
  violation, the fault already listed in the README for the third pass.

The trunk stays available as a stage; the flow's global-route stage would
need its top-tree nets routed again on met3 and met4 before it can be
taken.

5. Run 25 from a clean checkout
===============================

``make signoff`` from a clean checkout of commit be715e3 (the flow of
run 25, commit 74fcc77, with its records) rebuilt every database byte for
byte equal to run 25's, every ``.odb`` from ``synth.odb`` to
``final.odb``, and ``final.v``, in 120 minutes at eight threads (run 26 ran beside it). The
sign-off command gave the same verdict and figures (SIGNOFF OPEN, 28
passed, open: goals; setup +0.089071 ns, hold +0.044925 ns, 165.485 mW,
cell area 474,387 um2), and the project's own scripts passed (clock check
at ss: skew 0.480 ns, insertion 3.495 ns).

``make finish`` from a clean checkout of commit f8ea064, whose default flow
starts the placement stage from global placement again (the trunk only
with ``ADVANCE_TRUNK=1``), rebuilt every ``.odb`` of run 25, ``final.v``
and ``final.def`` byte for byte, in 84 minutes at eight threads. The
sign-off command was not run on that checkout; its inputs are the same
files.
