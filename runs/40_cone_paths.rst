.. ===========================================================================
.. 40_cone_paths.rst
.. Run 40: every advance cone cell on the shortest paths from the pin
.. ===========================================================================

=====================================================
Run 40: advance cone cells on the shortest paths
=====================================================

1. Cause and change
===================

In run 39 the decision stood beside the ``inv_ready`` pin, but the cone
cells after it that combine the decision with other state stayed where
global placement had put them, among most of their loads. The paths to
their other endpoints ran out to them and back, and the first closure
pass missed by 0.305 ns at the accumulator's readout gate
(``runs/39_advance_place.rst``, section 5).

Commit d1d8f91 adds a step to the trunk script. Each cone cell other than
the decision and its feeders is taken in topological order from the pin.
Where it lies 200 um or more outside the box between its cone input's
position and that position brought into the box of its endpoints, which
holds every point on a shortest path from the input to each endpoint, it
moves to the nearest point of that box. On run 38's global placement the
step moves 16 cells by 10.4 mm in all, among them::

    moved _72366_ (sky130_fd_sc_hd__inv_8) 1621.3 um, from (1437.4, 1356.2)
      to (2484.2, 766.7)
    moved _96152_ (sky130_fd_sc_hd__nor2_4) 1001.7 um, from (1448.4, 1358.3)
      to (1858.6, 731.7)
    moved _48260_ (sky130_fd_sc_hd__nor2_4) 857.2 um, from (1442.3, 1365.4)
      to (2299.5, 1365.4)

2. How the run was made
=======================

The trunk, placement, clock and global-route stages ran at ten threads in
a scratch checkout on run 38's stages to global placement, as a trial of
the step, and were judged at global route. ``make finish THREADS=10`` then
went on from there in the same folder at commit d1d8f91, whose files are
those of the trial.

3. Global route against run 39
==============================

The worst slack from ``inv_ready`` by unit at the slow corner, from the
stage reports:

==================  ==========  ===========  ===========
Unit                Endpoints   Run 39       Run 40
==================  ==========  ===========  ===========
``g_lane[0]``       94          +0.097       +0.412
``g_lane[1]``       95          +0.272       +0.455
``u_accum``         53          +0.043       +0.618
``u_ctrl``          6           +1.176       +0.947
``u_framer``        4           +0.266       +0.487
``u_readout``       5           +0.067       +1.731
``u_swap``          7           +1.457       +0.349
Whole design        all         -0.029       -0.029
==================  ==========  ===========  ===========

Every unit gains except the control and swap stages, and the cone's worst
slack rises from +0.043 to +0.349 ns. From global route to the first
closure pass run 39 lost 0.2 to 0.35 ns on these paths, so run 40 is
expected near zero there, where the closure passes' sizing serves. The
whole design's worst path is the forward receiver's entry gate from
``fwd_rx_bin[6]`` (-0.029 ns), as in run 39. Hold was +0.040 ns and
global routing had no overflow.

=============  ========  ========  ========  ========  ========  =====  =======
Stage          Time s    WNS ns    TNS ns    Hold ns   Overflow  DRC    Cells
=============  ========  ========  ========  ========  ========  =====  =======
trunk, place   108       +0.252    0.000     +0.056
cts            646       +0.078    0.000     +0.039
groute         1239      -0.029    -0.029    +0.040    0
route          6145      +0.148    0.000     -0.061              0
=============  ========  ========  ========  ========  ========  =====  =======

4. Detailed route
=================

The detailed route was stopped once by the end of a session and ran again
from the global-route database (6145 s at ten threads). It ended with 0
DRC violations, setup +0.148 ns and hold -0.061 ns (TNS -0.473 ns) on the
stage's own estimate, 161 slew violations at the slow corner (SRAM inputs
up to 0.67 ns and diodes on long nets, which the closure passes mend) and
one antenna net (``net56182``, ``u_frm1.u_macro/din0[29]``) left for the
first closure pass. Run 39's detailed route had +0.220 ns, -0.097 ns and
54 slew violations.

The worst ``inv_ready`` slack by unit in the route stage's report::

    unit               endpoints   slack_ns   run 39
    g_lane[0].u_lane          94      1.322    0.742
    g_lane[1].u_lane          95      0.920    1.017
    u_accum                   53      1.044    0.865
    u_readout                  5      2.262    0.854
    u_swap                     7      1.035    1.853

5. First closure pass
=====================

The first start of the pass stopped in its slow-corner clock slew step
(``invalid command name "NULL"``, closure.tcl). The step took every cell
with a pin on a clock net for a clock driver, so the register
``u_accum.g_staging[1].staged[60]``, whose Q net was over the slew limit
at a diode, went to the driver split, which looks for a Y or X output.
Commit 1a5a7ae judges a clock driver by its output net (``drives_clock``);
the step's other users, which leave every cell on a clock net alone, are
unchanged. The pass then ran again from the detailed route (2696 s):

=============  ========  ========  ========  ========  ========  =====  =======
Step           Time s    WNS ns    TNS ns    Hold ns   Slew      DRC    Cells
=============  ========  ========  ========  ========  ========  =====  =======
closure_1      2696      +0.014    0.000     +0.001    32        0      151730
=============  ========  ========  ========  ========  ========  =====  =======

The worst path is the register port's held address
(``u_regport.captured_addr[2]``) to a forward lane's capture gate enable,
+0.014 ns. The pass split two clock drivers, so it judged no taps and
put no delay cell ahead of a gate (the second pass takes that step, for
the gate enables under 0.2 ns); it added two hold cells and 73 diodes and
left no antenna violation. The worst ``inv_ready`` slack by
unit after the pass, against run 39's first pass::

    unit               endpoints   run 40    run 39
    g_lane[0].u_lane          94      +0.088    -0.122
    g_lane[1].u_lane          95      +0.531    +0.238
    u_accum                   53      +0.555    -0.305
    u_framer                   4      +0.419    +0.086
    u_readout                  5      +1.650    -0.250
    u_swap                     7      +0.143    +1.333

From the detailed route to this pass the cone lost 0.4 to 1.2 ns by
unit, as the route stage's estimate gave way to extracted parasitics, but
its worst endpoint stays positive.

6. Later closure steps, recovery and finish
============================================

``make finish THREADS=10`` went on from the first pass at commit 1a5a7ae
without a stop:

=============  ========  ========  ========  ========  ========  =======
Step           Time s    WNS ns    TNS ns    Hold ns   Slew      Cells
=============  ========  ========  ========  ========  ========  =======
closure_1      2696      +0.014    0.000     +0.001    32        151730
reroute_1      1187
closure_2      1539      -0.057    -0.057    +0.040    2         151629
reroute        1817
closure_3      994       +0.115    0.000     +0.040    0         151638
closure        22
recover        619
closure_4      1070      +0.043    0.000     +0.044    2         151642
finish         195       +0.043    0.000     +0.044    2         151643
=============  ========  ========  ========  ========  ========  =======

The first reroute step routed 12 nets again on met3 and met4 and added a
repeater and a diode; the second routed one net again and added 9
diodes; no antenna violation was left. The final database's stage report
gives the worst ``inv_ready`` slack by unit at +0.211 ns
(``g_lane[0].u_lane.u_stage4_gate``), +0.280 ns in the swap stage and
+0.435 ns or more elsewhere, and the flow's clock figures at the slow
corner (propagated, the flow's own extraction) as 3.128 to 3.673 ns of
insertion delay over 16,846 sinks. These are the flow's figures, not
sign-off's.

7. Rebuild at commit 08fdc84
============================

The build folder of sections 2 to 6 was lost with its machine, so the run
was made again from the committed files: ``make finish THREADS=10`` in a
clean clone of commit 08fdc84, whose flow, constraints and RTL are those
of commit 1a5a7ae (the commits between them change run records only),
with an empty build folder. Every stage ran, from synthesis on, at ten
threads on a machine of 15 cores, beside the landing checks' run at four.

Every figure that sections 1 to 6 give came out the same: the trunk
step's moves (``_72366_`` 1621.3 um, ``_96152_`` 1001.7 um, ``_48260_``
857.2 um), global route (-0.029 ns setup, +0.040 ns hold, no overflow),
detailed route (+0.148 ns, -0.061 ns, TNS -0.473 ns, 161 slew
violations), each closure step's setup, hold, slew and cell count of the
table in section 6, and the final database's +0.043 ns setup, +0.044 ns
hold, 151,643 cells, 2 slew violations and clock spread of 3.128 to
3.673 ns at the slow corner. The stage times were shorter on this
machine:

==============================  ========  ========
Stage                           Run 40    Rebuild
==============================  ========  ========
synthesis to placement          n/a       417 s
cts                             646 s     326 s
groute                          1239 s    800 s
route                           6145 s    2953 s
closure_1                       2696 s    1600 s
reroute_1                       1187 s    618 s
closure_2                       1539 s    854 s
reroute                         1817 s    803 s
closure_3                       994 s     592 s
closure                         22 s      11 s
recover                         619 s     362 s
closure_4                       1070 s    669 s
recover_diodes, finish, stream  195 s     422 s
==============================  ========  ========

The first start of the detailed route in section 4 was stopped by the
end of a session, so its time is that of the second start; section 6
gives no row for the diode step after ``closure_4`` (``recover_diodes``,
265 s in the rebuild). The rebuild's final GDS
begins ``b79ac9aa5bdd27bf`` and its database ``9c8f462a835debe6``
(SHA-256). Section 8 gives the sign-off run on this database, which
failed on two slew misses and led to the slew ECO stage.

8. First sign-off run and the slew ECO stage
============================================

``make signoff THREADS=8 SIGNOFF_CORES=7`` on the rebuilt database (commit
08fdc84) ran the base revision's sign-off run to its end: ``SIGNOFF FAIL``,
with ``electrical`` failed on two pins at ss_100C_1v60 in both modes::

    fail slew/func/ss_100C_1v60: 2 pins over; worst wire51044/A 0.5418 ns
      (at most 0.5), wire51045/X 0.5418 ns (at most 0.5)

and ``record`` failed on ``excepted_endpoints`` (3480 against run 37's
recorded 3278), as a new layout's figures do until they are recorded;
``sdc`` open on its ``tool:`` row, and every other group passed. These
are the flow's two slew violations of section 6. The last closure pass's
setup step had taken ``wire51044`` from ``buf_1`` to ``buf_12``
(``setup pass 1: wire51044 sky130_fd_sc_hd__buf_1 -> sky130_fd_sc_hd__buf_12``)
after the pass's slew step, and its driver ``wire51045``, a ``buf_1``
50 um away, then drove 0.029 pF. The setup step judges a size by setup
slack alone.

Commit 7ed9fca adds the slew ECO stage ``settle`` between recovery and
finish (``flow/settle.tcl``, ``flow/settle.mk``), as a scripted stage on
the routed database. It extracts parasitics in closure.tcl's extraction
mode, sizes the driver of each signal net with a pin over the slew limit
at the slow corner to the first larger master of its family that lowers
the violation count without lowering the worst setup slack, legalizes,
routes the changed nets again, mends antennas with the diode step and
writes the stage report; it fails when a slew violation is left, which
it does on the final database of section 7 (2 left) and on a report with
no count. The closure passes and recovery keep their keys. On the
recovered database at ten threads:

=============  ========  ========  ========  ========  ========  =====  =======
Step           Time s    WNS ns    TNS ns    Hold ns   Slew      DRC    Cells
=============  ========  ========  ========  ========  ========  =====  =======
settle_route   441                                               0
settle_diodes  13
settle_report  181       +0.116    0.000     +0.044    0                151643
finish         168       +0.116    0.000     +0.044    0                151643
=============  ========  ========  ========  ========  ========  =====  =======

``wire51045`` went from ``buf_1`` to ``buf_12``, the master that the
step's test chose (the log gives the choice, not each trial), legalization
moved it one row,
and its two nets were routed again with no diode. The worst path of the
final database had run through it, so setup rose from +0.043 to
+0.116 ns; the worst ``inv_ready`` slack by unit is unchanged (+0.211 ns,
``g_lane[0]``).

9. Throttle ECO
===============

The throttle ECO on the first final database (section 8's run) added 22
cells and removed one; the route step's timing repair sized up 5 cells,
4 of them changed, and the ECO revision's sign-off run failed
``electrical`` on 9 pins, up to 1.161 ns at ss_100C_1v60: the throttle
register's ``throttle_in`` drove the status group's gates
(``u_regs.status_throttle_hold_logic``, ``u_regs.status_enable_logic``)
840 um away with two diodes on the wire, since run 39 put the advance
decision, and with it the throttle registers, beside the ``inv_ready``
pin. ``frozen`` failed ``placement`` on three cells that the repair had
moved. That run was stopped before its own scripts.

Commit a415649 gives the status group a branch of its own: a ``buf_8``
beside the throttle register and the script's span repeaters to the
group (3 cells). On the settled base database, at eight threads:

==================  ======================================================
Step                Result
==================  ======================================================
eco_apply (26 s)    25 cells added, 1 removed, none moved or resized
eco_route (980 s)   worst throttle path -0.148 ns before repair (core reset
                    through ``u_readout.inv_valid_stop_logic`` to
                    ``inv_data[11]``); repair sized up 4 cells, 3 changed;
                    0 antenna violations
eco_diodes (437 s)  1 diode, 0 antenna violations left
finish (178 s)      setup +0.095 ns, hold +0.044 ns, 0 slew violations,
                    151,668 cells (flow extraction)
==================  ======================================================

The sign-off command's ``frozen`` check alone on that database failed
``placement`` on two cells, ``_50834_`` and ``place40977``, which the
repair had sized up on the paths to ``inv_valid`` and ``inv_data`` and
legalization had moved (2.7 um each); the clock tree, met5 and via4
passed. Commit 395f762 names the two in the configuration's ``except``
list, with that reason.

10. Sign-off runs and own scripts
=================================

Both revisions ran in a clean clone of commit 08fdc84 with the files of
commits 7ed9fca, a415649 and 395f762 in place (the same content as those
commits), with the build folder of section 7. Each configuration ran
first with ``--record`` (``make signoff-record``), which wrote its figures
into ``runs/signoff.csv`` and left its record check unjudged, and then
without it, so that the record check compared the figures. The clone
stood outside the folder that holds the locked limits, so ``lock`` was
not applicable there; ``signoff run --only lock`` from the project's own
checkout passed for both configurations (2 of 2 items each).

``signoff run signoff/osc_slice.toml --record``: **SIGNOFF OPEN**, 27
groups passed, ``sdc`` open on its ``tool:`` row (``derate/func``,
``derate/shift``). ``signoff run signoff/osc_slice_eco.toml --record``:
**SIGNOFF OPEN**, 28 groups passed (``frozen`` 9 of 9 among them), the
same open row.

``signoff run signoff/osc_slice.toml`` after the record run, on the same
database: **SIGNOFF OPEN**, 28 groups passed with ``record`` 18 of 18
items compared, ``sdc`` open on its ``tool:`` row; the figures are those
below. ``signoff run signoff/osc_slice_eco.toml`` after its record run:
**SIGNOFF OPEN**, 29 groups passed with ``record`` 19 of 19 items and
``frozen`` 9 of 9 items, ``sdc`` open on the same row.

=====================================  =================  =================
Figure                                 Base               ECO
=====================================  =================  =================
Setup, ss_100C_1v60, func              +0.107515 ns       +0.096826 ns
Setup, ss_100C_1v60, shift             +0.623202 ns       +0.520414 ns
Hold, ff_n40C_1v95                     +0.039469 ns       +0.039612 ns
Cell area                              986,258 um2        986,590 um2
Synthesized cells (sign-off's)         66,693             66,817
Power (workload, ss)                   180.19 mW          180.21 mW
Clock power (workload)                 16.56 mW           16.57 mW
IR drop                                0.62%              0.62%
Port skew (limit 0.5 ns with macros)   0.188 ns           0.187 ns
Clock pin slew at tt (limit 150 ps)    140.887 ps         140.887 ps
``eco_cells_changed`` (of 200)         n/a                27 (25 added,
                                                          2 moved)
Excepted endpoints                     3,480              3,490
=====================================  =================  =================

Own scripts (``make base-own``, and the ECO revision's scripts of ``make
eco-own`` run one by one with the record run's parasitics):

=====================================  =======================  =======================
Script                                 Base                     ECO
=====================================  =======================  =======================
Four-state reset check                 pass                     pass
Scan shift through every chain         pass, 21,683 bits        pass, 21,712 bits
Clock skew, insertion at ss            fail: 0.554, 3.870 ns    fail: 0.554, 3.871 ns
Clock at tt                            pass: 0.334, 2.203 ns    pass: 0.335, 2.203 ns
Clock at ff                            pass: 0.215, 1.480 ns    pass: 0.216, 1.481 ns
Idle against sustained power           pass: 13.53%             pass: 13.54%
SRAM hold derate                       pass                     pass
=====================================  =======================  =======================

The clock check fails on insertion delay alone: skew at the slow corner
is 0.554 ns against 0.6 ns, and insertion 3.870 ns against 3.5 ns (run
37: 0.779 and 4.125 ns). Idle power is 10.727 mW (9.740 mW clock)
against 79.258 mW sustained. The ECO revision's clock figures differ
from the base's by 1 ps: its three new registers join existing leaf
nets, whose wires the ECO routes again with the new loads, and the
frozen check kept every other clock tree cell and net of the base.

``make views`` built the hand-off views of both revisions, and ``make
views-check`` read them back against the record runs' reports
(``BASE_REPORT`` and ``ECO_REPORT`` set to those runs' folders):
**PASS on both revisions**. The Liberty model met the port budgets at
each corner with the abstract's pins on their edges (0 faults), and the
netlist with the slow SPEF gave the sign-off setup slack to the written
digit (0.107515 ns base, 0.096826 ns ECO).

``.ci/run`` on a clean clone of commit 2b610c7, which has the flow, ECO
and configuration changes of this section, with an empty home folder and
``SIGNOFF_CORES=4``, passed in 27 min beside these runs.

11. Not run, and what stays open
================================

- ``make signoff`` as one command did not produce these results: its
  first start is section 8, and the later steps ran as the separate
  targets and commands named in sections 8 to 10, in the order that
  ``make signoff`` gives them, with the record runs added. No release
  run (``--release``) was made; with the ``sdc`` row open it could not
  pass.
- The clock tree's insertion delay at the slow corner (3.870 ns against
  3.5 ns) is missed on both revisions and stays in ``signoff/pending``.
- The SRAM hold derate stays open in the sign-off command's ``sdc`` check
  under its ``tool:`` row; ``make sram-hold-derate`` passed on both
  revisions, and sign-off hold at ff_n40C_1v95 with the derate is
  +0.039 ns (base) and +0.040 ns (ECO).
