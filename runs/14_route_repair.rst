.. ===========================================================================
.. 14_route_repair.rst
.. Repair on the routed database with an incremental route, and the first
.. make signoff from a clean checkout
.. ===========================================================================

======================================================
Run 14: repair after routing, incremental route
======================================================

1. Cause of DRT-1010
====================

Runs 08 and 11 found that the detailed router, run again on a repaired
routed database, stops with DRT-1010 (non-orthogonal wire) on nets that
the repair did not touch. The wires of ``route.odb`` as the router wrote
them hold no diagonal segment. ``extract_parasitics`` reorders the wires in
the database (the opcode sequence of ``clock_balance_net34120`` changed
from ``PATH POINT POINT_EXT ...`` to ``PATH POINT ITERM TECH_VIA ...``),
and the router misreads some of the reordered wires: a path with a wire
extension that meets another path at a turn is read as one diagonal
segment. Two trials with extraction in the repair session stopped on 88
and on 230 different nets. With the parasitics extracted in a session of
their own and only read (``read_spef``) in the repair session, the
incremental detailed route ran to the end with 0 violations.

2. Repair stage
===============

``flow/repair.tcl`` reads ``route.odb`` and the extracted parasitics of
both corners, runs electrical repair (margin 10%), setup repair by sizing
and pin swaps (no gate cloning, no buffer removal) and hold repair (margin
0.03 ns), legalizes with every unchanged cell locked, removes the wires of
nets whose pins changed or moved, and routes them with an incremental
global route and detailed route, then repairs antennas.

========================================  ===============
Figure (flow extraction)                  Run 10 route
                                          and repair
========================================  ===============
Cells changed                             152
Nets routed again                         330 (4 clock)
Setup WNS slow, before and after          -0.111, -0.073 ns
Hold WNS fast, before and after           -0.023, +0.013 ns
Slew violations, before and after         723, 392
Capacitance violations, before and after  3, 7
Detailed route violations                 0
Antenna nets after one round              0
clk spread slow, before and after         1.066, 1.099 ns
========================================  ===============

3. make signoff from a clean checkout
=====================================

``make signoff`` ran as one target from a clean clone of commit 5af03eb,
whose flow had the repair stage between route and finish, with an empty
build folder. Synthesis to route reproduced run 10 exactly (same stage
reports); the stages took 48 s (synthesis), 330 s (global placement),
107 s (clock tree), 235 s (global route), 1798 s (detailed route),
1526 s (repair) and 82 s (finish and GDS). The sign-off command then gave:

.. code-block:: text

   OPEN  electrical   slew/func/ss_100C_1v60: 394 pins over; worst _50530_/B 3.726 ns
                      capacitance/func/ss_100C_1v60: 7 pins over; worst wire35179/X 202.6 fF
   OPEN  slack        setup/func/ss_100C_1v60: -0.11176 ns, inv_ready to
                      u_framer.u_beat_gate.u_cell/GATE; 4 of 9934 endpoints miss
   OPEN  clocks       port_skew/func/ss_100C_1v60/clk: 0.504 ns (at most 0.5)
                      slew/func/tt_025C_1v80: 168.75 ps (at most 150); 148 of 4635 pins
   PASS  drc          3 of 3 items passed, 1315 s
   SIGNOFF OPEN osc_slice (not signed off): 25 passed;
                open: slack, clocks, electrical, goals

The scan shift through the final netlist passed (5909 bits over chains of
83 to 651 flops). The clock check failed at ss_100C_1v60 (clk skew
0.915 ns, insertion 5.820 ns) and passed at tt and ff, and the target
stopped there, before the idle power check; the target now runs every own
script and fails at the end if any failed.

4. Decision
===========

At sign-off the repaired database is worse than run 10: the four advance
endpoints stay (-0.112 against -0.101 ns), since the flow's constraints in
its own mode time them differently and it reported scan_out[5] as worst;
electrical repair buffered long nets with ``wire*`` cells whose new
routes overload them (202.6 fF against 81.49 fF) and left one net with a
3.7 ns slew; and the clk port skew at ss is now 4 ps over. The stage is
kept as a script run by hand (``flow/repair.tcl``) and is not in the flow;
run 10 stays the final database, and the flow builds it again from the
committed files.
