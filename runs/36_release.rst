.. ===========================================================================
.. 36_release.rst
.. Run 36: make signoff of both revisions from a clean checkout
.. ===========================================================================

==================================================
Run 36: both revisions from a clean checkout
==================================================

1. How the run was made
=======================

Run 36 is ``make signoff THREADS=6 SIGNOFF_CORES=6`` in a clean checkout
of commit f52f57b, with ``build/`` empty. Once that make had built the
base's final database and GDS and started its sign-off run, it was stopped,
the checkout was brought to commit add2fb4, the release commit, and ``make signoff THREADS=6 SIGNOFF_CORES=6
SIGNOFF_FLAGS=--release`` ran there. Between f52f57b and that commit only
the sign-off targets, the ECO script and records changed; no input of a
base stage's key changed, so ``make finish`` found every base stage up to
date and the release target went straight to the sign-off runs.

2. Base stages
==============

The base flow took 3 h 57 min (23:55 to 03:52). Every base database of
run 36 that was compared came out byte for byte as run 35's (``cmp`` on the ``.odb`` files):

=============  =====================================================
Stage          Compared with run 35
=============  =====================================================
route          equal (the stage report too)
closure_1      equal
reroute_1      equal
closure_2      equal
reroute        equal
closure_3      equal
closure        equal
final          equal (``final.odb``; the GDS differs only in its
               header's date)
ECO final      equal to the second ECO attempt on run 35
               (``runs/34_signoff.rst``, section 6), at six threads
               where run 35's ECO ran at four
=============  =====================================================

So run 35's closure, continued by hand at the commits named in
``runs/34_signoff.rst``, section 5, is what ``make`` builds from a clean
checkout at six threads.

3. Release sign-off of the base revision
========================================

``signoff run signoff/osc_slice.toml --release`` (version 1.6d, locked
limits compared, release commit add2fb4): **SIGNOFF PASS**, 30 groups
passed; frozen, rebuilt, levels and faults not applicable. The run record
(18 items) was compared with ``runs/signoff.csv`` and passed. Figures:

=====================================  ==========================================
Figure                                 Run 36, base
=====================================  ==========================================
Setup, ss_100C_1v60                    +0.099921 ns (func), +0.443017 ns (shift)
Hold, ff_n40C_1v95                     +0.035198 ns
Synthesized cells                      66,646
Cell area                              989,970 um2
Wire length                            4,454,900 um
Power (workload, ss)                   182.06 mW, 100.97 mW of it in the SRAMs
IR drop                                0.62% (9.86 mV)
Clock skew, latency (command's         0.690 ns, 3.447 ns
figures, without a limit there)
Timed endpoints                        70,316
=====================================  ==========================================

4. Release sign-off of the ECO revision
=======================================

``make signoff`` ran the ECO steps (``make eco-synth``, ``make eco-route``:
script 25 s, route and repair 20 min, diode step 9 min with one diode,
finish 3 min) beside the base's sign-off run, then ``signoff run
signoff/osc_slice_eco.toml --release``: **SIGNOFF PASS**, 31 groups passed
(record among them, compared with the figures that run 35's ECO wrote);
rebuilt, levels and faults not applicable.

=====================================  ==========================================
Figure                                 Run 36, ECO
=====================================  ==========================================
Setup, ss_100C_1v60                    +0.064748 ns (func), +0.442752 ns (shift)
Hold, ff_n40C_1v95                     +0.035137 ns
Cells added, moved, removed, resized   26, 1, 1, 1 (``eco_cells_changed`` 27 of
                                       200)
Synthesized cells (patched RTL)        66,890
Cell area                              990,290 um2
Wire length                            4,460,400 um
IR drop                                0.62%
=====================================  ==========================================

5. Own scripts
==============

``make base-own`` and ``make eco-own``, each after its revision's sign-off
run:

=====================================  ======================  ======================
Script                                 Base                    ECO
=====================================  ======================  ======================
Four-state reset check                 pass                    pass (patched RTL)
Scan shift through every chain         pass, 21,683 bits       pass, 21,728 bits
Clock skew, insertion at ss            fail: 0.724, 4.131 ns   fail: 0.725, 4.133 ns
Clock at tt and ff                     pass                    pass
Idle against sustained power           fail: 15.89%            fail: 15.90%
=====================================  ======================  ======================

The three misses are listed in ``signoff/pending`` and the README; so
``make signoff`` ended with a failure status (make exit 2, 05:30, after
1 h 38 min at the release commit) although both sign-off runs printed
PASS. The whole run took 5 h 36 min from the empty build folder.

6. Hand-off views
=================

``make views`` then ``make views-check`` in the checkout of run 36: GDS,
LEF, Liberty and SPEF at the slow, typical and fast corners (one OpenROAD
session a corner), netlist and SDC of both modes, for each revision. The
read-back passed on both revisions: each corner's Liberty model met the
port budgets with the abstract's pins on their edges, and the netlist with
the slow SPEF gave the sign-off setup slack to the written digit
(0.099921 ns base, 0.064748 ns ECO).
