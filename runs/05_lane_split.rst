.. ===========================================================================
.. 05_lane_split.rst
.. Trial: multiply stage split into byte products
.. ===========================================================================

===================================
Run 05: split lane products (trial)
===================================

The lane multiply stage (stage 3, four 16x16 products per beam) is the
worst setup path after the clock tree (-1.36 ns at global route, run 04).
Stage 4 had 1.55 ns to spare at placement, so stage 3 was rebuilt to
register each product as two parts, the weight times the bin's upper byte
and times its lower byte, added back in stage 4 before the combine. The
lane's latency and every port stayed the same, and all twelve bench runs,
coverage and mutants passed.

=================================  ============  ============
Figure (placement, slow corner)    Current       Split
=================================  ============  ============
Setup WNS                          +0.125 ns     +0.313 ns
Worst stage 3 path                 +0.125 ns     +0.313 ns
Worst stage 4 path                 +1.552 ns     +0.475 ns
Synthesized cells                  49,806        51,153
Flip-flops                         4,133         4,389
=================================  ============  ============

A 16x8 product still takes about 10.9 ns against 11.1 ns for 16x16. ABC
maps against ``-D 12000`` but reports a reachable delay of 20 to 22 ns, so
it treats the target as missed and recovers area on every path that is
shorter than its own critical one, the multipliers included. The gain is
therefore held back in synthesis rather than in the RTL, and the split was
not adopted (0.19 ns for 1,347 cells). The next attempt is a synthesis
period and ABC script that keep the multiplier cones fast.
