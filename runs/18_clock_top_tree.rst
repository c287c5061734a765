.. ===========================================================================
.. 18_clock_top_tree.rst
.. Clock top trees of inverters by script, balancing on the global routes
.. ===========================================================================

=================================================
Run 18: clock top trees by script, final database
=================================================

Run 18 rebuilds the design from the stitched database of run 17 (placement
and scan unchanged) with a new clock stage (commit 70e552d) and a closure
stage with one more step (commit 13f7955). It is the final database.

1. Cause
========

The routed tree of run 17 reached 5.758 ns of insertion delay and
0.875 ns of skew at ss_100C_1v60, and 150 of its 188 slew misses there
were on clock nets. Its latest register sat 14 cells below the clock pin:

.. code-block:: text

   clk port buffer (clkbuf_16)      0.58 ns, 0.278 pF: 1.9 mm to a trunk repeater
   trunk repeater (clkbuf_16)       0.63 ns: back 0.7 mm to the builder's root
   five builder levels (clkbuf_16)  2.71 ns: fanout 2 at each level
   last builder level               0.75 ns, 0.550 pF, 0.83 ns slew: 20 loads
                                    spread over 0.6 x 0.5 mm
   two balancing cells (clkbuf_2)   0.88 ns, the first one after a 0.83 ns slew
   clock gate and leaf buffer       0.90 ns

Three faults stand out. The trunk ran to the centroid of the registers
and back to the root that the builder chose. The builder ends each branch
when a region holds at most 15 sinks, so its last level always drives a
star of about ten to twenty taps across its region, with their balancing
cells and diodes; those nets set the slew misses. And the taps were
balanced on the placement estimate, which put the spread at 0.297 ns,
while the global routes of the same tree, with their detours round the
macros, spread it over 0.914 ns: the routed database kept 0.875 ns.

2. Trials
=========

Each trial ran the clock stage and, where it got that far, the
global-route stage from the stitched database of run 17, in a scratch
build folder at four threads. The trial scripts were not kept; the one
adopted is the committed flow. Figures are for ``clk`` at ss_100C_1v60:
the clock stage's latest register (placement estimate, after
balancing) and, at global route, the registers' arrivals from the stage's
report.

=====  ====================================================  =========  ==========================
Trial  Top tree                                              Clock      Global route
                                                             stage ns   ns
=====  ====================================================  =========  ==========================
17     builder over 186 taps, one trunk repeater             5.368      5.075 to 5.989 (all sinks)
A      taps grouped (at most 4 in 250 um) on clkbuf_16,      4.770      not run
       builder over the 81 groups, no trunk repeater
B      own tree of clkbuf_16 cut by geometry, fanouts 2,     5.649      not run
       4 and 4
C      as B, fanouts 4, 4 and 4                              5.523      not run
D      own tree of clkinv_16, four halvings, at most five    4.532      3.906 to 4.649, then
       taps per last cell (six inverters to a tap)                      4.330 to 4.649 balanced
E      as D, six halvings (eight inverters)                  4.651      4.094 to 4.839
F      as D, gates copied over at most two leaves in         4.437      overflow (GRT-0116)
       200 um, leaf groups of 16 in 120 um
G      D, with the global-route stage's balancing afresh     4.532      3.899 to 4.263
=====  ====================================================  =========  ==========================

Trial A showed that the builder's last level stays a wide star whatever
it is given (ten groups a net, 0.93 ns slew). Trials B and C cut by
geometry, but a buffer of fanout four in a region a quarter of the die
drove up to 0.53 pF. Clock inverters (D, E) take half a buffer's delay
for the same load (``clkinv_16`` at ss: 0.28 ns at 0.2 pF against
0.51 ns for ``clkbuf_16``), so the tree went to inverters and binary
levels. Eight inverters (E) lost more in stage delay than their shorter
nets saved. Trial F's smaller gate regions made more taps, and global
routing ended with congestion.

Balancing at global route first added cells to those of the clock stage,
with counts rounded to the nearest step. A cell placed and routed there
adds more than the 0.25 ns step, so every round overshot and the target
rose from 4.88 to 5.19 ns in four rounds. Rounded down, the rounds
converged, but the target stayed at 4.88 ns, since every tap kept at least
one cell of the clock stage. Trial G takes the clock stage's cells out
before global routing and balances afresh on the global routes: the target
fell to 4.44 ns with 483 delay cells in place of 903, and the stage ended
with setup +0.047 ns and hold +0.056 ns.

3. The tree adopted
===================

Each clock's port buffer drives the root of a tree of ``clkinv_16``
inverters. Each level halves its region at the middle of its taps'
extent along the longer side, four times for ``clk`` and twice for
``clk_reg``; a last region gets one inverter for each group of at most
five taps. Every tap of ``clk`` is six inverters below the port buffer
(76 inverters), every tap of ``clk_reg`` four (11). Taps, gate copies and
leaf buffers are those of run 17. The clock stage balances on the placement
estimate for its own repair; the global-route stage takes those cells out
and balances again on its routes (plan section 11.1).

4. The closure stage's wire repeaters
=====================================

The first closure of run 18 (the stage of commit 70e552d) ended with one
setup miss at sign-off, -0.105 ns from ``g_lane[1].u_lane.stage3_word[7]``
to ``ii_sum[60]`` of lane 1. On that path a first-pass repeater stood
halfway along a long net, and the wire into it took 1.26 ns once routed
(``closure_1_repeater_1235577``, 2.44 ns of slew at its input). The second
pass does not size drivers and gives repeaters only to nets with 1.0 ns of
slack, so it left the path. The stage now has a step between sizing and the
slew repeaters: on each path that still misses setup, a net whose wire
alone takes more than 0.4 ns from its driver to the path's load gets a
``buf_16`` halfway between the driver and that load
(``CLOSURE_WIRE_DELAY`` in ``flow/closure.mk``).

``build/osc_slice/reports/closure_1_edits.txt`` and ``closure_edits.txt``
list every edit of the final run.

=======================================  ============  ============
Figure                                   First pass    Second pass
=======================================  ============  ============
SRAM output buffers                      6             1
Clock leaf buffers sized up              26            0
Signal drivers sized up                  51            not done
Setup sizings                            5             17
Wire repeaters                           0             1
Slew repeaters                           17            13
Nets left without repeater (slack)       1             3
Cells changed, nets routed again         106, 202      30, 56
Clock nets routed again                  48            0
Antenna rounds to reach 0                2             0
Stage time at eight threads              1611 s        643 s
=======================================  ============  ============

The second pass's wire repeater took the load of ``net35092``
(1.230 ns of wire) halfway; the path to ``ii_sum[60]`` of lane 1 meets
at sign-off. The first pass found no such net.

Stage times of the run at eight threads: clock stage about 2 minutes,
global route 7, detailed route 30, closure 1611 s and 643 s, finish and
stream 83 s.

5. Sign-off
===========

``signoff run signoff/osc_slice.toml --record`` on the final database
(``build/signoff/osc_slice``, figures in ``runs/signoff.csv``):

.. code-block:: text

   PASS  slack        setup/func/ss_100C_1v60 +0.142 ns, inv_ready to u_frm0.u_macro/csb1
                      output_setup/func/ss_100C_1v60 +0.0257 ns, to scan_out[6]
                      hold/func/ff_n40C_1v95 +0.0058 ns, u_accum map[36] to readout_map[36]/SCD
   PASS  clocks       slew/func/tt_025C_1v80 139.41 ps (at most 150)
                      port_skew/func/ss_100C_1v60/clk 0.282 ns (at most 0.5; run 17 0.465)
   PASS  antenna      0 nets break an antenna rule
   OPEN  electrical   slew/func/ss_100C_1v60: 72 pins over (188 in run 17)
                      slew at tt_025C_1v80 and ff_n40C_1v95: 0 pins over (32 at tt in run 17)
                      capacitance and fanout pass at every corner
   PASS  drc, lvs, ir (0.501%, 8.02 mV), power (164.7 mW, clock tree 9.69 mW)
   SIGNOFF OPEN osc_slice (not signed off): 27 passed; open: electrical, goals

Of the 72 slew misses at ss_100C_1v60, 33 are on clock nets: the root and
first-level nets of the ``clk`` inverter tree and the net of region
``1000`` with its diodes (15 pins, up to 0.63 ns; ``clkinv_16`` is the
largest clock inverter), and the gated clock nets of three lane gates into
their leaf buffers (18 pins, up to 0.56 ns). 38 are on five signal nets,
two of them (``net32217`` and ``net32219``, 33 pins) routed again by the
closure stage's second pass and not over the limit on the parasitics that
the pass judged; one is an SRAM chip select (``u_acc00`` ``csb1``,
0.58 ns) on a net that the second pass left for its setup slack (0.68 ns
against the 1.0 ns that it needs).

The first closure of this run (commit 70e552d, section 4) gave the same
database up to its last setup miss; its sign-off run failed on that miss
alone (setup -0.105 ns, 74 slew pins at ss, hold +0.0078 ns), and that
database is not kept.

6. Own scripts
==============

On the final database: the four-state check passes; the clock check fails
at ss_100C_1v60 (clk skew 0.704 ns, insertion 4.917 ns; run 17 0.875 and
5.758 ns) and passes at tt_025C_1v80 (0.371 ns, 2.780 ns) and ff_n40C_1v95
(0.236 ns, 1.852 ns); idle power is 8.48% of the sustained workload
(5.41 mW against 63.85 mW, clock tree 4.61 and 9.69 mW).

The scan shift first failed on this database: 2,327 of 5,909 bits wrong.
Its netlist writer ties every register's clock pin to the clock port for
a zero-delay simulation, and walked the tree through buffers and gates
only, so it stopped at the root inverter and left the inverter tree in
the simulation, where each level is a delta cycle. The walk now goes
through the clock inverters as well and stops the script on a pin that
the port reaches inverted (commit 13f7955). With it the shift passes:
5,909 bits over chains of 83 to 651 flops.

7. What is left
===============

* Clock skew and insertion delay at ss_100C_1v60. The taps' own delay
  below them (gate and leaf buffer) spans 0.5 to 1.3 ns, and the latest
  taps are lane gates of the region ``1000`` whose routed top-tree nets
  came out 0.3 ns slower than at global route. Balancing at global route
  cannot see that; a last balancing round on the extracted parasitics
  would add delay cells ahead of early taps, and with 6 ps of hold left at
  ff_n40C_1v95 it needs hold repair after it. The insertion delay is set by
  the latest tap: about 3.6 ns of tree to the tap and 1.3 ns below it.
* Slew on the top nets of the inverter tree at the slow corner: a net of
  the root or first level spans half the die with two loads. A repeater
  pair halfway, or a second inverter in parallel, would mend them.
* Hold at ff_n40C_1v95 is +0.0058 ns (run 17: +0.029 ns): the closure
  stage does no hold repair.
