.. ===========================================================================
.. 24_clock_stages.rst
.. One clock stage less, leaves beside their gates
.. ===========================================================================

================================================
Runs 24 and 25: one clock stage less to the taps
================================================

Run 24 keeps the placement and scan chains of runs 17 to 23 and rebuilds
the clock tree, the routes and the closure stage with the flow of commit
87feb2b. Run 25 is run 24's routed database with two more edits in the
closure stage (commit 74fcc77). Run 25 is the final database.

1. Cause
========

In run 23 the latest register saw ``clk`` at 3.853 ns at ss_100C_1v60
(with the constraints' 5% late derate) and the earliest at 3.401 ns, so
balancing alone could not meet 3.5 ns. Without the derate, the path to the
latest register took:

=========================================  ========  =========
Stage (run 23, sign-off parasitics)        ns        Load pF
=========================================  ========  =========
Input port and ``clkbuf_16`` port buffer   0.64      0.297
Six ``clkinv_16`` levels with their wires  1.95      0.12-0.29
``sdlclkp_4`` gate                         0.60      0.084
``clkbuf_8`` leaf buffer                   0.48      0.069
=========================================  ========  =========

The gate's delay rises by about 3.3 ns per pF at ss_100C_1v60 (liberty
table of ``sdlclkp_4``), and most of its 0.084 pF was the wire to three
leaf buffers spread over up to 200 um. ``clkbuf_16`` rises by about
1.1 ns per pF. ``clkbuf_16`` at the pin is two inverter stages for the load
that one ``clkinv_16`` drives in 0.41 ns.

2. Change
=========

* ``clk`` enters a ``clkinv_16`` at the pin (``PORT_CELL_clk``) and its top
  tree halves the region three times instead of four, so that every tap is
  five inverters below the port inverter. ``clk_reg`` keeps its buffer.
* Each leaf buffer stands 0.7 of the way from its registers' centroid to
  its gate (``LEAF_PULL``), and every group of more than six registers has
  a ``clkbuf_16``.
* The setup repair of the global-route stage removes no buffers. With these
  trees it stopped with GRT-0703 (no route segment at the pin of a removed
  buffer) in the first move, also when the incremental route was ended and
  started again after ``repair_design``.
* Run 25, closure stage: a tap whose registers see the clock after 3.45 ns
  (derated, flow extraction) loses the delay cell just ahead of it where the
  setup slack at its registers covers that cell (step 9 of
  ``flow/closure.tcl``), and the reroute step also takes every net with a
  pin over the 0.5 ns slew limit, whatever its driver's load.

3. Trials
=========

Each trial ran the clock stage (and some the global-route stage) from the
stitched database of run 23 in a scratch folder at four or six threads.
The unbalanced figure is the latest register arrival with the delay cells
ahead of the taps left out, on the placement estimate and without derate;
it was read by an STA script that is not part of the flow.

=====  ==========================================  ==========  ==========  ================================
Trial  Change against run 23                       Clock ns    Unbal. ns   Global route
=====  ==========================================  ==========  ==========  ================================
t0     none (run 23's flow)                        3.705       3.435       3.556, equal to run 23
t1     port inverter, three halvings               3.659       3.258       stopped (GRT-0703)
t2     t1, leaves 0.7 to the gate, ``clkbuf_16``   3.476       3.101       stopped (GRT-0703); with the
                                                                           repair keeping buffers 3.176,
                                                                           setup +0.063, hold +0.041
t3     t2 with leaves at the gate                  3.476       3.068       3.253, setup -0.117
t4     t3, four leaves a gate within 300 um        3.787       3.309       not run
t6     t3, two leaves a gate                       3.446       3.052       not run
t7     t3, at most three tree cells a driver       3.391       3.026       not run
t8     t3, at most four taps a last-level cell     3.529       3.082       not run
tB     t2, at most three tree cells a driver       3.364       not taken   3.169, setup -0.017, hold +0.013
=====  ==========================================  ==========  ==========  ================================

The clock column is the stage report's latest ``clk`` register at ss with
the late derate, after the clock stage's balancing. The global-route column
is the same figure after that stage's balancing and repair. Trial t2 (as
``tA`` through the committed scripts) was taken, since global routing judged
it best on latency, setup and hold together.

4. Results
==========

``signoff run signoff/osc_slice.toml --record`` on each final database, and
the project's own scripts (``make clock-check``, ``make scan-shift``,
``make xcheck``, ``make idle-power``).

=====================================  ============  ============  ============
Figure                                 Run 23        Run 24        Run 25
=====================================  ============  ============  ============
Sign-off verdict                       OPEN          FAIL          OPEN
Setup, worst (ns)                      +0.197        +0.086        +0.089
Setup to output ports (ns)             +0.238        not taken     +0.103
Hold at ff_n40C_1v95 (ns)              +0.066        +0.045        +0.045
Slew pins over 0.5 ns at ss            0             1             0
Clock pin slew at tt (ps, limit 150)   141.1         138.9         138.9
clk insertion at ss (ns)               3.853         3.502         3.495
clk skew at ss (ns)                    0.451         0.488         0.480
clk insertion, skew at tt (ns)         2.194, 0.249  2.014, 0.298  1.999, 0.284
clk insertion, skew at ff (ns)         1.460, 0.146  1.356, 0.182  1.348, 0.175
clk_reg insertion, skew at ss (ns)     2.173, 0.251  2.066, 0.315  2.066, 0.315
Idle power against sustained           9.31%         8.48%         8.47%
Cell area (um2)                        474,254       474,395       474,387
=====================================  ============  ============  ============

Run 24 failed the sign-off command's ``electrical`` group on one pin,
``closure_2_repeater_435427/A`` at 0.525 ns at ss_100C_1v60. The second
closure pass had placed that repeater 480 um below its driver, and the net
between them took 1,394 um round a macro, 485 um of it on met2. The reroute
step left the net alone, because its far pin trailed the driver's own slew
by only 0.099 ns. Run 24's latest register was the read clock pin of
``u_w01`` (3.502 ns), two delay cells below its stand-in, since the taps
balanced on the global routes came out of detailed routing in a different
order.

Run 25's first closure pass took the delay cells ahead of the stand-ins of
``u_w11`` (clock pin 0) and ``u_w01`` (clock pin 1), with 3.4 ns of setup
slack at their pins, and its reroute step took ``net32192`` again (0.639 ns
on that pass's routes, 830 um on met1 and met2 before, 165 after). The
latest registers are now below taps without delay cells:

.. code-block:: text

   clock     sinks  earliest    latest    skew  latest sink
   clk        4572     3.015     3.495   0.480  g_lane[1].u_lane.ir_sum[24]$_DFF_P_/CLK
   clk_reg      83     1.751     2.066   0.315  u_regport.captured_addr[1]$_DFF_P_/CLK

   PASS  slack        setup/func/ss_100C_1v60 +0.089 ns, inv_ready to u_framer.u_beat_gate.u_cell/GATE
                      output_setup/func/ss_100C_1v60 +0.103 ns, to scan_out[5]
                      hold/func/ff_n40C_1v95 +0.045 ns, to g_lane[1].u_lane.ir_carry[41]/SCD
   PASS  electrical   slew/func/ss_100C_1v60: 0 pins over; worst u_frm0.u_macro/addr1[6] 0.4876 ns
   PASS  clocks       slew/func/tt_025C_1v80 138.85 ps (at most 150)
   PASS  drc, lvs, antenna, routing, ir (0.511%, 8.17 mV), power (165.5 mW)
   SIGNOFF OPEN osc_slice (not signed off): 28 passed; open: goals

The insertion target is met by 5 ps at ss_100C_1v60. In the third closure
pass's session the latest taps without delay cells read 3.465 to 3.482 ns,
which the closure stage cannot shorten: every cell on their paths is
already the largest of its family. With the new tree the worst setup path
is again ``inv_ready`` to the framer's beat gate, and its slack fell from
+0.197 ns (run 23, to the framer's ``reading`` register) to +0.089 ns.

Stage times at eight threads: clock stage 87 s, global route 307 s,
detailed route 2,195 s (run 24); closure passes 648, 318 and 287 s, reroute
378 s, finish 66 s (run 25). Scan shift passes (5,909 bits), the four-state
check passes, and idle power is 5.47 mW against 64.62 mW (clock tree 4.66
and 10.38 mW).

5. Not checked
==============

* Run 25 was made by ``make finish`` in the build folder of run 24, from
  the closure stage on; runs 24 and 25 have not been rebuilt from a clean
  checkout.
* The trials were judged at the clock and global-route stages only; none
  but t2 was routed.
* The hand-off views (``make views``) were rebuilt from run 25 and not
  read back at a higher level.
