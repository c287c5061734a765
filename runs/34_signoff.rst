.. ===========================================================================
.. 34_signoff.rst
.. First sign-off runs of revision 2 and the throttle ECO
.. ===========================================================================

=====================================================
Runs 34 and 35: first sign-off runs of revision 2
=====================================================

1. Run 34
=========

Run 34 takes run 33's databases up to detailed routing (commit 0e72146;
stages at six, seven and eight threads, see ``runs/32_revision2.rst``) and
runs the closure stage, finish and ``make signoff`` at eight threads with
the flow of commit 03a17c5. Between the two commits only the closure
stage's insertion rule and the reroute step's diode rounds changed, so
the stage keys up to detailed routing were carried over by hand; the
result is not what a clean ``make`` at 03a17c5 gives byte for byte.

Two flow changes made the closure stage run through:

* The insertion rule takes a delay cell only from a tap that comes later
  than the latest tap without one. In run 33 every tap came out of
  detailed routing over ``CLOSURE_INSERTION_LIMIT`` (3.45 ns), the rule
  changed 485 clock nets and the incremental global route stopped with a
  segmentation fault, although the latest tap, which has no delay cell,
  could not move. In run 34 the latest undelayed tap read 3.851 ns and the
  rule removed no cell.
* The reroute step puts 2^r diodes at each pin in round r. Run 33's
  800 um met4 runs into ``buf_2`` inputs stayed over the side-area ratio
  after four rounds of one diode; run 34's ``reroute_1`` left none
  (19 diodes).

The closure passes, from the stage reports (slow corner for setup, slew
and the clock figures, fast corner for hold):

=========================  ===========  ===========  ===========  ===========
Figure                     closure_1    closure_2    closure_3    final
=========================  ===========  ===========  ===========  ===========
Setup WNS                  -0.047 ns    -0.043 ns    -0.033 ns    -0.033 ns
Setup TNS                  -0.191 ns    -0.166 ns    -0.098 ns    -0.098 ns
Hold WNS                   +0.036 ns    +0.047 ns    +0.047 ns    +0.047 ns
Slew violations            36           5            5            5
clk latest, slow           3.664 ns     3.665 ns     3.665 ns     3.665 ns
clk sink spread, slow      0.576 ns     0.577 ns     0.577 ns     0.577 ns
=========================  ===========  ===========  ===========  ===========

Sign-off (``signoff run signoff/osc_slice.toml``, version 1.6d): **SIGNOFF
FAIL**, 26 groups passed, three failed:

* ``slack``: setup -0.038 ns at the slow corner, from ``inv_ready`` to the
  enable of ``u_accum.g_map[1].u_map_gate_copy_1``; 8 of 34,941 endpoints
  miss, by 0.131 ns in all. Hold +0.036 ns at the fast corner.
* ``electrical``: five pins over the 0.5 ns slew limit at the slow corner,
  the loads of ``clk_tree_buffer_011`` (0.621 ns at worst), a ``clkinv_16``
  whose net goes round a macro (0.59 pF).
* ``record``: ``runs/signoff.csv`` still held run 31's figures.

Every other group passed, among them equivalence, gate-level simulation,
DRC, LVS, antenna, routing, IR drop (0.62%, 9.85 mV), crossings and
clocks (figures: clock latency 3.432 ns, clock skew 0.481 ns, clock slew
139 ps). The project's own scripts:

=====================================  ==========================================
Script                                 Run 34
=====================================  ==========================================
Four-state reset check (``xcheck``)    pass
Scan shift through every chain         pass, 21,683 bits, chains of 83 to 2,404
Clock skew and insertion (ss)          fail: insertion 3.855 ns (limit 3.5),
                                       skew 0.505 ns
Clock skew and insertion (tt, ff)      pass (2.212 and 1.492 ns)
Idle against sustained power           fail: 15.59% (limit 15%); idle 12.597 mW,
                                       11.618 mW of it clock
=====================================  ==========================================

The own clock check takes the latest register's clock arrival with the
constraints' 5% late derate, as in the first revision; the sign-off
command's clock latency figure is not that figure.

2. Closure trial on run 34 (pass 4)
===================================

A fourth closure pass on run 34's ``closure_3`` database, in a scratch
build, tried two new edits:

* A clock driver over the slow corner's slew limit with no larger master
  gets a copy beside it that takes half its loads. ``clk_tree_buffer_011``
  was split twice (three drivers for its four loads).
* A clock gate whose enable misses setup gets a delay cell ahead of its
  clock pin where its registers' latest arrival plus the cell stays within
  the latest undelayed tap and their launch slack covers it. Five gates of
  the accumulator's map got one.

The pass first stopped twice: once with a segmentation fault and once with
an index fault, both in the gate step, which read path ends that its first
edit had made stale. Path ends are now read out before the first edit, and
delay cells that an edit takes out are destroyed only after detailed
routing. The third attempt ran through:

=========================  ==============  ==============
Figure                     closure_3       trial pass 4
=========================  ==============  ==============
Setup WNS                  -0.033 ns       -0.017 ns
Hold WNS                   +0.047 ns       -0.014 ns
Slew violations            5               0
clk latest, slow           3.665 ns        3.696 ns
clk earliest, slow         3.088 ns        2.719 ns
clk sink spread, slow      0.577 ns        0.977 ns
Antenna violations         0               1
=========================  ==============  ==============

The split cleared the clock slew misses, and the gate step gained 16 ps.
The pass also judged the taps right after the split, when the new nets had
no parasitics: the latest undelayed tap read 3.725 ns on that estimate,
the insertion rule took 74 delay cells out, and the spread went to 0.98 ns.
The flow therefore splits only on the slow corner's slew misses and judges
no tap in a pass that split a driver (commit ab9242d).

A fifth trial pass on that result tried the gate step with the settings
that the flow keeps (commit 945d0e8): a gate whose enable has less than
0.2 ns of setup slack gets up to two delay cells until it has that slack,
where its registers stay within 0.05 ns of the latest undelayed tap. The
0.2 ns is for the throttle ECO, which took up to 0.13 ns from the
``inv_ready`` cone on run 34 (section 4). The pass gave 32 delay cells to
24 gates of the accumulator and the readout; the worst gate, whose
registers stood 0.144 ns below the latest undelayed tap, got its cell only
with the 0.05 ns allowance. The first slack figures of that trial were
read from the timer's path ends, which give seconds; the flow reads each
gate's slack from its pin, in ns. The step runs in the first two closure
passes only, so that the next pass mends the hold that it costs.

3. Clock insertion delay: third attempt
=======================================

The tree copies on the global routes (``TREE_COPIES=1``, commit e6dced1)
are the third design tried against the insertion delay, after the tree at
its taps' centroids (run 32) and at the middle of their extent (run 33).
On run 33's clock stage, in a scratch build:

=====================================  ==========  ==========  ==========
Figure, global route stage             Run 33      Copies at   Copies
                                                   centroid    beside
=====================================  ==========  ==========  ==========
Top-tree cells copied                  0           32          31
clk latest, first global route         3.547 ns    4.423 ns    3.509 ns
clk latest, stage report               3.558 ns    n/a         3.513 ns
Setup WNS, stage report                -0.001 ns   n/a         -0.097 ns
=====================================  ==========  ==========  ==========

Copies placed at their loads' centroid lengthened the parents' nets, and
the latest register came 0.9 ns later. Copies beside their originals gained
45 ps. The latest register's clock path on those global routes ran through
six ``clkinv_16`` stages of 0.25 to 0.63 ns each: the port inverter
drives 0.49 pF (six root cells and the 1.2 mm trunk to the middle of the
die), and each top-tree level drives 0.24 to 0.39 pF of wire across its
region. The step is left off by default. At the first revision's size the
same tree met 3.495 ns; with 619 taps over a die 14% larger it needs fewer
levels or fewer taps (the queue entry gates below one gate per queue),
which the idle power miss also asks for.

4. Throttle ECO on run 34
=========================

``make eco-route`` on run 34's final database (commit 03a17c5 with the
ECO scripts of commit 2439a4b, four threads). ``eco/throttle_eco.py``
added 25 cells and removed one (``cells_added 25``, ``cells_removed 1``,
42 nets touched). The first routing attempt stopped in
``repair_antennas`` (segmentation fault in ``setDiodeLoc``) on nine
violations; the ECO now leaves antennas to the flow's diode step
(``reroute.py``, diodes only) and puts filler in in the finish stage.

The routed ECO's timing before its repair, slow corner, from the stage's
cone list: the accumulator's pending gate at -0.089 ns and the readout's
output gate at -0.021 ns, against -0.038 ns for the base. The ECO puts the
throttle term into the decision, and the base had no margin there. The
repair by sizing changed 16 cells and left 0 antenna violations on the
touched nets.

5. Run 35
=========

Run 35 is ``make signoff`` from a clean checkout, at six threads
(``THREADS=6``): stages up to detailed routing from commit e6dced1, whose
flow up to that point is the same as run 33's, and which gave run 33's
figures again (global route: setup -0.001 ns, latest register 3.558 ns).
Its closure stage ran while the closure edits of section 2 were made, so
it was stopped and continued by hand, each step with the recipe of
``flow/backend.mk`` and the settings that ``make`` exports at the commit
named:

=============  =========  ===================================================
Step           Commit     Note
=============  =========  ===================================================
closure_1      ab9242d    split ``clk_tree_buffer_011`` into three drivers
                          (slow-corner slew), judged no tap
reroute_1      ab9242d    the same code at every later commit
closure_2      05379bd    balanced taps trailing by more than 0.4 ns
                          (49 delay cells), gate step (33 cells)
reroute        05379bd
closure_3      bd7801a    a first attempt at 05379bd balanced 922 taps
                          against the skewed gates and was stopped
closure, on    bd7801a    diodes, then ``make signoff`` (finish, stream,
                          sign-off command, own scripts)
=============  =========  ===================================================

At each step the code that ran is the code of bd7801a for that step (the
later commits changed only steps that the earlier passes did not take),
so a clean ``make signoff THREADS=6`` at bd7801a takes the same path.

=========================  ===========  ===========  ===========  ===========
Figure                     closure_1    closure_2    closure_3    final
=========================  ===========  ===========  ===========  ===========
Setup WNS                  -0.048 ns    +0.104 ns    +0.105 ns    +0.105 ns
Setup TNS                  -0.203 ns    0.000 ns     0.000 ns     0.000 ns
Hold WNS                   -0.015 ns    -0.044 ns    +0.041 ns    +0.041 ns
Slew violations            34           1            0            0
clk earliest, slow         2.729 ns     3.111 ns     3.111 ns     3.111 ns
clk latest, slow           3.660 ns     3.927 ns     3.927 ns     3.927 ns
clk sink spread, slow      0.931 ns     0.815 ns     0.816 ns     0.816 ns
=========================  ===========  ===========  ===========  ===========

The split in closure_1 brought the taps below ``clk_tree_buffer_011``,
which the global-route stage had balanced with delay cells, 0.36 ns ahead
of the rest. The balance step of closure_2 gave them and the SRAM stand-ins
their delay cells back, and the gate step lifted the accumulator's and the
readout's gate enables from -0.022 ns to +0.104 ns; its cells, judged on
nets without parasitics, came out later than planned, and the latest
register moved from 3.660 to 3.927 ns.

Sign-off, first run (``make signoff``): SIGNOFF FAIL with 28 groups
passed and one failed, ``record``, since ``runs/signoff.csv`` still held
run 31's figures. Among the passed groups: slack (setup +0.100 ns at
ss_100C_1v60 in the functional mode, +0.443 ns in shift mode, hold
+0.035 ns at ff_n40C_1v95), electrical (no slew, load or fanout miss at
any corner), equivalence, gate-level simulation (24 items), DRC, LVS,
antenna, routing, IR drop (0.62%, 9.86 mV) and clocks (clock skew
0.690 ns, latency 3.447 ns, slew 139 ps, figures without a limit in the
sign-off command). ``make signoff-record`` then wrote run 35's figures
into ``runs/signoff.csv``, and a second sign-off run on the same
databases with that record found each of the 16 compared figures within
2% of it and failed the record check on the 76 others, which it does not
measure (SIGNOFF FAIL, 28 groups passed). ``runs/signoff.csv`` was then
cut to the 16 compared figures (commit f52f57b). A third run on the same
databases with that record (``signoff run signoff/osc_slice.toml``,
version 1.6d, from the checkout of run 35 with the locked limits
compared) gave **SIGNOFF PASS**: 30 groups passed, ``record`` 18 of 18
items, and frozen, rebuilt, levels and faults not applicable. Its figures:
setup +0.099921 ns, hold +0.035198 ns, 66,646 synthesized cells, cell area
989,970 um2, wire length 4,454,900 um, power 182.06 mW, 70,316 timed
endpoints.

The project's own scripts on run 35:

=====================================  ==========================================
Script                                 Run 35
=====================================  ==========================================
Four-state reset check (``xcheck``)    pass
Scan shift through every chain         pass, 21,683 bits, chains of 83 to 2,404
Clock skew and insertion (ss)          fail: skew 0.724 ns (limit 0.6), insertion
                                       4.131 ns (limit 3.5), latest register
                                       ``u_accum.g_map[0].map[56]``
Clock skew and insertion (tt)          pass: 0.406 and 2.334 ns
Clock skew and insertion (ff)          pass: 0.272 and 1.584 ns
Idle against sustained power           fail: 15.89% (limit 15%); idle 12.883 mW,
                                       11.904 mW of it clock
=====================================  ==========================================

Against run 34, the closure's gate step traded the clock skew at the slow
corner (0.505 to 0.724 ns) for setup in the ``inv_ready`` cone (-0.038 to
+0.100 ns). Its delay cells were judged on nets without parasitics and
came out later than planned: the latest register, behind a delayed map
gate of the accumulator, sees the clock at 4.131 ns with the late derate,
where the step allowed 0.05 ns past the latest undelayed tap. A gate step
judged on extracted parasitics (a pass of its own after the cells are
routed), or fewer taps, is the next change.

6. Throttle ECO on run 35
=========================

The recipes of ``make eco-synth`` and ``make eco-route`` (``flow/eco.mk``)
on run 35's final database, with the settings that ``make`` exports at
four threads. The steps ran by hand, since ``make`` would first judge the
keys of the base stages that run 35 had continued by hand. The first
attempt used the ECO scripts of commit 4848344; the second, the
``eco/throttle_eco.py`` of the commit that follows this record, which
puts one more repeater beside the throttle register's input.

=====================================  ====================  ====================
Step                                   First attempt         Second attempt
=====================================  ====================  ====================
``eco/throttle_eco.py``                25 cells added, 1     26 added, 1 removed,
                                       removed, 42 nets      43 nets
Route and repair                       26 min; throttle      24 min; the same
(``eco/throttle_route.tcl``)           paths +0.044 ns
                                       (slow), hold
                                       +0.235 ns (fast);
                                       sizing changed one
                                       cell
Diode step (``reroute.py``)            43 min, four rounds,  11 min, one round,
                                       17 diodes             1 diode
Finish, setup (slow) / hold (fast)     +0.069 / +0.041 ns    +0.069 / +0.041 ns
=====================================  ====================  ====================

The removed cell is the advance decision, replaced by three ``o21ai_4``
that take ``throttle_ok``; every object was found by query
(``reports/eco_cells.txt``). In the first attempt 15 of the 17 diodes sat
on ``throttle_pin_2``, the 480 um met4 run from the last span repeater of
``spare_in[0]`` into the ``nor2b_1`` input of the throttle register, and
needed the fourth round of the diode step. In the second a repeater
stands beside that input, and one diode (on ``throttle_stop_1``) was left
to place.

Sign-off of the first attempt (``signoff run signoff/osc_slice_eco.toml
--record``, version 1.6d, locked limits compared): **SIGNOFF PASS**, 30
groups passed; record not applicable (the run wrote its figures). Among
them: equiv, frozen (pins, order, outline), gate-level bench (24 items),
DRC, LVS, antenna, routing, setup +0.064618 ns at ss_100C_1v60, hold
+0.035138 ns, IR drop 0.62%, and the goal ``eco_cells_changed`` = 26
(cells added 25 plus cells moved 1, at most 200). Own scripts on it: the
four-state check on the patched RTL and the scan shift through every chain
(21,728 bits, chains of 83 to 2,407 flops) passed; the clock check missed
skew (0.725 ns) and insertion (4.133 ns) at the slow corner as the base
does, and met tt and ff; idle power was stopped when the second attempt
replaced the first. The second attempt's sign-off run and own scripts
follow in section 7.

7. ECO revision on run 35: sign-off, own scripts and views
==========================================================

The second attempt of section 6 is the ECO revision's database of run 35.
Its sign-off run (``signoff run signoff/osc_slice_eco.toml --record``,
version 1.6d, locked limits compared) gave **SIGNOFF PASS**: 30 groups
passed, record not applicable (the run wrote the figures of
``osc_slice_eco`` into ``runs/signoff.csv``, which the next run compares).

=====================================  ==========================================
Check                                  ECO revision, run 35
=====================================  ==========================================
Setup, ss_100C_1v60, func              +0.064748 ns (``u_accum.g_staging[1]``
                                       gate enable)
Hold, ff_n40C_1v95                     +0.035137 ns
Goal ``eco_cells_changed``             27 (cells added 26, moved 1), at most 200
Equivalence with the patched RTL       pass
Frozen pins, order, ports, outline     pass (4 of 4)
Gate-level bench                       24 of 24 items
DRC, LVS, antenna, routing             pass
IR drop                                0.62%
Synthesized cells                      66,890
Four-state reset check, patched RTL    pass
Scan shift through every chain         pass, 21,728 bits, chains of 83 to 2,407
                                       (the three new flops in their chains)
Clock skew and insertion (ss)          fail: 0.725 and 4.133 ns, latest register
                                       ``u_accum.g_map[0].map[56]``, as the base
Clock skew and insertion (tt, ff)      pass: 0.407 and 2.335 ns, 0.272 and
                                       1.584 ns
Idle against sustained power           fail: 15.90% (idle 12.892 mW, 11.907 mW
                                       of it clock; sustained 81.102 mW)
=====================================  ==========================================

Hand-off views of both revisions of run 35 (``make views-base``, ``make
views-eco``, one OpenROAD session a corner) were read back by ``make
views-check`` against the base's third sign-off run and this run: PASS on
both revisions. Each corner's Liberty model met the port budgets with the
abstract's pins on their edges, met1 to met4 obstructed and the supplies
on met5, and the netlist with the slow SPEF in OpenSTA gave the sign-off
setup slack to the written digit (0.099921 and 0.064748 ns).
