.. ===========================================================================
.. 13_advance_paths.rst
.. Beat count enable and inv_ready pin, not kept
.. ===========================================================================

===================================
Run 13: advance paths to the framer
===================================

The four setup misses of run 10 all run from ``inv_ready`` on the east
edge (y = 767 um) to the framer in the north-west corner, 3.5 mm away.
Run 13 (commit 81cb952, from synthesis) made two changes against them:

* the framer's beat count (nine registers) took an enable instead of its
  clock gate, so that its enable path ends at a register clock rather than
  at a gate that sees the clock about 0.8 ns earlier;
* ``inv_ready`` entered the east edge between the accumulator and weight
  rows (y = 1209 um), 0.4 mm nearer the framer.

=========================  ============  ============
Figure, flow extraction    Run 10        Run 13
=========================  ============  ============
Clock stage, setup WNS     -0.026 ns     +0.030 ns
Global route, setup WNS    -0.045 ns     -0.043 ns
Final setup WNS, slow      -0.111 ns     -0.406 ns
Final setup TNS, slow      -0.70 ns      -1.98 ns
Final hold WNS, fast       -0.023 ns     -0.034 ns
Final clk spread, slow     1.066 ns      1.201 ns
Antenna nets left          0             1
=========================  ============  ============

The beat count left the worst paths, but the framer buffers' read selects
became 0.3 ns worse (``inv_ready`` to ``u_frm1.u_macro``, -0.406 ns), with
a wider clock spread after routing. As in runs 11 and 12, the routed clock
spread moves these paths by several tenths of a nanosecond from run to run,
more than either change gained. The RTL and the pin placement went back to
those of run 10, which stays the final database. The sign-off command was
not run on this database.
