.. ===========================================================================
.. 37_power_recovery.rst
.. Run 37: clock power recovery on the routed database
.. ===========================================================================

==================================================
Run 37: clock power recovery
==================================================

1. Cause
========

Idle power was 15.89% of the sustained figure in run 36, against 15%. The
power report of the idle run gives 12.883 mW of standard-cell power, of
which 11.904 mW is clock. By cell type (``instances.tsv`` of the idle
run):

=========================  =======  =========
Cells                      Count    Idle, mW
=========================  =======  =========
``clkinv_16`` (top trees)  274      7.19
``clkbuf_2`` (mostly       1,442    3.26
balancing delay cells)
``sdlclkp_4`` (gates'      610      1.10
own clock pins)
Rest                                1.33
=========================  =======  =========

Every top-tree level is a ``clkinv_16``, but the lower levels mostly drive
a few taps over short wires: the median pin that a last-level inverter
drives had 0.072 ns of slew at the slow corner. Three changes were
estimated on run 36's final database, by swapping masters and timing the
idle activity (every gate off, data quiet) with run 36's sign-off
parasitics. The estimate gave 10.83 mW of clock against the command's
11.90 mW for the unchanged database.

==============================================  =============  ===========================
Change                                          Clock in idle  Own clock check at ss
==============================================  =============  ===========================
None (run 36)                                   10.83 mW       0.724 ns skew, 4.131 ns
Balancing cells ``clkbuf_2`` to ``clkbuf_1``    10.02 mW       0.819 ns, 4.231 ns
Last-level inverters to ``clkinv_8``            9.75 mW        0.726 ns, 4.071 ns
Every inverter to the smallest of ``clkinv_4``  9.01 mW        0.781 ns, 4.121 ns
and ``clkinv_8`` within 0.22 ns of load slew
==============================================  =============  ===========================

The smaller balancing cells delay every chain of them and raise the
latest registers, so they were left out. The last row was taken, since
the second alone left about 0.25 points of margin. On the same stale
parasitics it moved setup at ss from +0.100 to +0.148 ns and hold at ff
from +0.035 to +0.006 ns, before any repair.

2. Change
=========

A stage between the closure stage and the finish stage
(``flow/recover.mk``, ``flow/recover.tcl``) sizes the top-tree inverters
down, lowest level first, keeps every cell in place, routes the resized
cells' nets again, and runs a fourth closure pass with the third pass's
settings and the diode step on the result (plan, section 11.1). The stages
before it are unchanged, so their keys did not change.

3. How the run was made
=======================

Run 37 is ``make signoff THREADS=6 SIGNOFF_CORES=6`` at commit 083621a,
in a checkout whose build folder held run 36's base stages. Make found
every stage up to the closure stage up to date and ran the new stage,
finish, both revisions' sign-off runs and the own scripts. The checkout
stood outside the folder that holds the locked limits, so the ``lock``
check was not applicable there; ``signoff run --only lock`` from the
project's own checkout passed for both configurations.

==================  ========  ================================================
Step                Time      Result
==================  ========  ================================================
recover             679 s     271 top-tree inverters: 161 to ``clkinv_4``,
                              49 to ``clkinv_8``, 61 kept; 244 nets routed
                              again, 0 DRC violations
closure_4           1,100 s   12 hold cells; setup +0.146 ns (slow), hold
                              +0.040 ns (fast)
recover_diodes      492 s     1 diode, 0 antenna violations left
finish, stream      221 s
==================  ========  ================================================

4. Base revision
================

``signoff run signoff/osc_slice.toml``: **SIGNOFF PASS**, 29 groups
passed (the run record among them, compared with run 36's figures); lock,
frozen, rebuilt, levels and faults not applicable.

=====================================  =================  =================
Figure                                 Run 36             Run 37
=====================================  =================  =================
Setup, ss_100C_1v60, func              +0.099921 ns       +0.142021 ns
Setup, ss_100C_1v60, shift             +0.443017 ns       +0.442018 ns
Hold, ff_n40C_1v95                     +0.035198 ns       +0.032408 ns
Cell area                              989,966 um2        985,974 um2
Power (workload, ss)                   182.06 mW          180.32 mW
Clock power (workload)                 18.72 mW           16.98 mW
IR drop                                0.62%              0.61%
Port skew (limit 0.5 ns with macros)   0.314 ns           0.331 ns
Clock pin slew at tt (limit 150 ps)    138.954 ps         138.956 ps
=====================================  =================  =================

Own scripts (``make base-own``, the scan shift again after the fix below):

=====================================  =======================  =======================
Script                                 Run 36                   Run 37
=====================================  =======================  =======================
Four-state reset check                 pass                     pass
Scan shift through every chain         pass, 21,683 bits        pass, 21,683 bits
Clock skew, insertion at ss            fail: 0.724, 4.131 ns    fail: 0.779, 4.125 ns
Clock at tt                            pass: 0.406, 2.334 ns    pass: 0.431, 2.315 ns
Clock at ff                            pass: 0.272, 1.584 ns    pass: 0.286, 1.560 ns
Idle against sustained power           fail: 15.89%             **pass: 14.04%**
=====================================  =======================  =======================

Idle power is now 11.138 mW (10.159 mW of it clock) against 79.350 mW
sustained (16.975 mW clock). The skew at ss rose by 55 ps: the lighter
loads speed up the upper levels, so most registers see the clock up to
0.12 ns earlier, while the latest ones, behind the accumulator's delayed
gates, stay where they were.

The scan shift netlist stopped at first: the diode step had put a diode
on a top-tree net, and ``scripts/write_netlist.tcl`` took it for a clock
sink reached through five inverters. Diodes are no sinks, and the script
now passes them by (commit 4c4458b); the shift then passed.

5. ECO revision
===============

The throttle ECO ran on the new base database unchanged: 26 cells added
and 1 removed by the script, none resized by its repair (run 36: one),
route and repair 875 s, diode step 567 s. ``signoff run
signoff/osc_slice_eco.toml``: 29 groups passed and ``record`` failed on
one item, ``eco_cells_changed`` 26 against the recorded 27, since the
ECO's repair resized no cell this time. Setup +0.080908 ns (func), hold
+0.032348 ns.

Own scripts (``make eco-own``):

=====================================  =======================  =======================
Script                                 Run 36                   Run 37
=====================================  =======================  =======================
Four-state reset check (patched RTL)   pass                     pass
Scan shift through every chain         pass, 21,728 bits        pass, 21,728 bits
Clock skew, insertion at ss            fail: 0.725, 4.133 ns    fail: 0.786, 4.132 ns
Clock at tt                            pass: 0.407, 2.335 ns    pass: 0.434, 2.318 ns
Clock at ff                            pass: 0.272, 1.584 ns    pass: 0.289, 1.562 ns
Idle against sustained power           fail: 15.90%             **pass: 14.05%**
=====================================  =======================  =======================

``make signoff`` ended with a failure status (make exit 2, 08:52), from
the clock check of both revisions and the ECO's record.

6. Run records renewed
======================

``signoff run signoff/osc_slice.toml --record`` wrote the base's figures
into ``runs/signoff.csv`` (SIGNOFF PASS, 28 groups, record not judged in
that run), with the same figures as above. ``signoff run signoff/osc_slice_eco.toml
--record`` then gave SIGNOFF PASS, 29 groups, and wrote the ECO's figures,
``eco_cells_changed`` 26 among them.

7. Hand-off views and landing checks
====================================

``make views views-check`` on run 37's databases: the Liberty model at
each corner met the port budgets with the abstract's pins on their edges,
and the netlist with the slow SPEF gave the sign-off setup slack to the
written digit (0.142021 ns base, 0.080908 ns ECO): PASS on both
revisions. ``.ci/run`` on a clean clone of ae2d8f6, with an empty home
folder, passed in 25 min 42 s.

8. Release run
==============

``make signoff THREADS=6 SIGNOFF_CORES=6 SIGNOFF_FLAGS=--release`` in a
fresh clone of commit c36376e under the project's folder, with the build
folder of run 37. Make found every base stage up to date, applied the ECO
again (its script is newer in a fresh clone), and ran both sign-off runs
with ``--release`` and the own scripts. The ECO's final database came out
byte for byte as run 37's (``cmp``), and so did the base's, which was not
rebuilt.

``signoff run signoff/osc_slice.toml --release``: **SIGNOFF PASS**, 30
groups passed (lock and the renewed record compared), with the figures of
section 4.

``signoff run signoff/osc_slice_eco.toml --release``: **SIGNOFF PASS**, 31
groups passed (lock, frozen and the renewed record compared).

The own scripts gave the results of sections 4 and 5 on both revisions:
four-state check and scan shift pass (21,683 and 21,728 bits), idle power
14.04% and 14.05% pass, and the clock check at the slow corner fails
(0.779 and 0.786 ns of skew, 4.125 and 4.132 ns of insertion delay). Make
ended with exit status 2 at 11:24, after 1 h 42 min, from the clock check
alone. This release run is release 1.1.
