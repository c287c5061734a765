.. ===========================================================================
.. 23_reroute.rst
.. Slow and top-tree nets routed again on met3 and met4
.. ===========================================================================

========================================================
Run 23: slow and top-tree nets routed again on met3/met4
========================================================

Run 23 keeps run 21's database up to the second closure pass and changes
the closure stage from there on, with the flow of commit 01edbfb. It is the
final database.

1. Cause
========

The 9 slew misses of run 21 at ss_100C_1v60 sat on four nets whose far
pins were much slower than their drivers:

=================================  ===========  ==========  ==========  =============
Net (run 21)                       Route um     met1+met2   Driver ns   Far pins ns
=================================  ===========  ==========  ==========  =============
``clk_tree_1`` (top tree)          1,236        741         0.32        0.77
``net32192``                       1,404        1,228       0.39        0.72
``net32130``                       1,122        1,122       0.32        0.55
scan enable of three lane gates    1,474        1,269       0.39        0.73
=================================  ===========  ==========  ==========  =============

Each runs round a macro, and the incremental routes of the antenna repair
and of the closure passes had put it on met1 and met2, which have about
five times the resistance per micron of met3 and met4. The global router
of this version drops the clock layer range (met3 and met4) when it
routes a net again incrementally, so top-tree nets were affected too:
eight of them carried 200 to 1,054 um on met1 and met2, the worst
(``clk_tree_1110_0``) on the way to the latest registers of the design,
those of lane 1.

The scan enable net was also the end of a chain of three ``buf_16``
repeaters from the three closure passes, all beside the driver below
``u_w11``, while its loads stand above it. Each pass places its repeater
halfway along the straight line, which falls on the macro and is pushed
back to the driver's side.

2. Change
=========

``flow/reroute.py`` runs between the second and the third closure pass:

* It takes every top-tree net with more than 200 um on met1 and met2, and
  every net with a pin over 0.475 ns at ss whose far pins trail the
  driver's own slew by more than 0.15 ns. Nets over the bar because their
  driver is overloaded are left as routed. In trial SC (section 5), which
  took those too, 43 pins ended over 0.5 ns instead of 9, since met3 and
  met4 carry more capacitance per micron than met1.
* A path search over the global-route grid on met3 (east-west) and met4
  (north-south), round the macros and costlier next to them, joins each
  net's pins. The runs become guides one global cell wider on each side,
  with a via stack at each pin, and the net's wire is taken away so that
  the detailed router routes it again on those guides.
* A signal net whose route is longer than 1,200 um gets a ``buf_16``
  halfway along the route to its nearest load, where every load is nearer
  the repeater than the driver (``buf_16`` reaches 0.5 ns at ss with about
  0.33 pF, which 1,400 um of met3 and met4 carry).
* The antennas of the new routes get diodes beside the pins, and the nets
  are routed again on the same guides.

The third closure pass then runs with its antenna rounds off, and a last
step of ``reroute.py`` gives diodes to the antennas that the pass's own
routes leave. OpenROAD's ``repair_antennas`` stopped with a segmentation
fault (``grt::RepairAntennas::setDiodeLoc``) on every database with the new
routes, in the third pass and in a separate session, with the project's
guides and with guides rewritten in the global router's own form.

=========================================  ============
Step                                       Run 23
=========================================  ============
Nets routed again                          17
of them top-tree nets                      8
Repeaters halfway along a route            1
Diodes, reroute step and last step         6 and 2
Third pass: cells changed, nets routed     13, 32
Reroute step, eight threads                543 s
Third pass, eight threads                  360 s
=========================================  ============

``clk_tree_10`` is the one net that came back with more wire on met1 and
met2 than before (275 um against 204).

3. Results
==========

``signoff run signoff/osc_slice.toml --record`` on the final database
(``build/signoff/osc_slice``, figures in ``runs/signoff.csv``). The first
run failed only because ``signoff/pending`` still listed the slew misses;
with that row taken out the run below followed on the same database.

.. code-block:: text

   PASS  slack        setup/func/ss_100C_1v60 +0.197 ns, inv_ready to u_framer.reading/D
                      output_setup/func/ss_100C_1v60 +0.238 ns, to scan_out[5]
                      hold/func/ff_n40C_1v95 +0.066 ns, to u_accum.g_map[1].map[137]/SCD
   PASS  electrical   slew/func/ss_100C_1v60: 0 pins over; worst u_acc10.u_macro/addr0[2] 0.4928 ns
   PASS  clocks       slew/func/tt_025C_1v80 141.12 ps (at most 150)
   PASS  drc, lvs, antenna, routing, ir (0.506%, 8.1 mV), power (165.4 mW)
   SIGNOFF OPEN osc_slice (not signed off): 28 passed; open: goals

Own scripts on the final database:

=====================================  ============  ============
Figure                                 Run 21        Run 23
=====================================  ============  ============
Setup to registers and gates (ns)      +0.076        +0.197
Setup to output ports (ns)             +0.068        +0.238
Hold at ff_n40C_1v95 (ns)              +0.041        +0.066
Slew pins over 0.5 ns at ss            9             0
Slew pins over 0.5 ns at tt            5             0
clk insertion at ss (ns)               4.121         3.853
clk skew at ss (ns)                    0.713         0.451
clk insertion, skew at tt (ns)         2.378, 0.430  2.194, 0.249
clk insertion, skew at ff (ns)         1.573, 0.257  1.460, 0.146
Idle power                             9.30%         9.31%
Cell area (um2)                        474,205       474,254
=====================================  ============  ============

The clock figures come from ``make clock-check`` on the sign-off
parasitics, the others from the sign-off command. The clock check fails at
ss_100C_1v60 on the insertion delay alone and passes at the other two
corners. Scan shift passes (5,909 bits over chains of 83 to 651 flops, on
the final netlist with every clock pin tied to its port), and the
four-state check passes. The hand-off views were written again from this
database.

4. What is left
===============

* The clk insertion delay at ss (3.853 ns against 3.5). The earliest
  register sees the clock at 3.401 ns, so balancing cannot reach the
  target: the port buffer, six ``clkinv_16`` levels, the gate and the leaf
  buffer take that long at the slow corner. A tree with fewer levels is
  the next step.
* Any net that the third closure pass routes again goes through the
  global router and may leave met3 and met4; none of the 32 nets that it
  routed in run 23 is over the slew limit.
* ``clk_tree_10`` keeps 275 um on met1 and met2, which the detailed router
  chose beside crowded global cells of its guides.

5. Trials not kept
==================

Each trial ran in a scratch build folder on the databases of run 21.

=====  ================================================  ============================================
Trial  Change                                            Result (flow's own extraction, ss)
=====  ================================================  ============================================
R      every net over 0.45 ns and every clock net with   26 minutes of detailed routing, 32
       more than 200 um on met1 and met2 (some 300       nets left with antenna violations;
       nets, leaf nets too), one global cell wide        ``repair_antennas`` then segfaulted
SC     after the third pass: nets over 0.475 ns and top  clk skew 0.447 ns, insertion 3.846 ns,
       tree, no repeaters                                43 slew pins over 0.5 ns, setup -0.038
                                                         ns at ``scan_out[5]``
T      between the second and third pass, wire-bound     third pass stopped in
       nets only, no repeaters                           ``repair_antennas`` (segmentation fault)
=====  ================================================  ============================================

In trial SC the port budgets moved with the mean clock arrival, which the
faster top tree lowered by 0.17 ns, so ``scan_out[5]`` lost 0.11 ns. The
third pass, which sizes cells on failing paths, therefore runs after the
new routes.

6. Rebuild
==========

The run itself kept the databases of run 21 up to the second closure pass,
whose flow files were the same except for ``flow/backend.mk``, where only
the closure stage's recipe and inputs changed. ``make signoff`` from a
clean checkout of commit 5b37a0a then rebuilt every database byte for byte
(``synth.odb``, ``place.odb``, ``stitch.odb``, ``cts.odb``, ``groute.odb``,
``route.odb``, the closure steps, ``final.odb`` and ``final.v``), in 5,000 s
of stage time at eight threads. ``final.gds`` differs only in the date of
its header: KLayout's layout comparison finds the two identical. The whole
``make signoff`` took 109 minutes and gave the same sign-off verdict and
figures (setup +0.197 ns, hold +0.066 ns, 165.39 mW); of the project's
own scripts only the clock check failed, at ss_100C_1v60 on the insertion
delay (3.853 ns).
