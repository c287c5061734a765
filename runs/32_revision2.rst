.. ===========================================================================
.. 32_revision2.rst
.. First placements and run 32 of revision 2
.. ===========================================================================

==================================================
Run 32: first placements and layout of revision 2
==================================================

Revision 2 reads each full block in the next block's free accumulator read
slots into two readout queues of 97 word pairs (plan 6.7, 6.8). Its first
synthesis (commit fb2e909) gave 66,638 cells, 16,901 of them registers and
269 clock gates, against 41,050 cells and 4,635 registers in the first
revision. Three placements were tried on it before run 32.

1. Global placement stalled on scan_en
======================================

The first placement (an RTL snapshot before fb2e909, the first revision's
floorplan settings) did not leave the first timing-driven iteration of
global placement in 17 minutes, and a placement without timing drive then
stopped in ``repair_design`` at the same point. A stack of the running
process showed where::

    est::EstimateParasitics::makeSteinerTree
    est::EstimateParasitics::updateParasitics
    rsz::RepairDesign::repairNet

The net with the most pins was ``scan_en``, with 16,907 scan flops on it
(about 4,640 in the first revision), and the Steiner tree of so many pins is
built again after each buffer that the resizer puts on the net. The scan
swap now builds a two-level scan enable tree before floorplanning: a
``buf_4`` for each run of at most 64 flops on one clock net (309 leaf
buffers) and a branch buffer for each 16 of those (20). Global placement
then took 291 s.

2. East margin of the accumulator banks
=======================================

Two placements of the same netlist (commit fb2e909 with the scan enable
tree) differ only in ``MACRO_EDGE_EAST``, the space between the accumulator
banks and the east edge. With 120 um, the first revision's value, the
queues filled the 230 um channel between the two rows of accumulator
banks, which carries the accumulate logic beside port 0 of all four banks,
and that logic was pushed west and south. With 450 um, one queue sits
between the banks and the east edge, beside the inverse link pins, and the
other west of the banks, and the channel keeps the accumulate logic.

The table gives the placement stage's figures (ideal clocks, slow corner).

==========================================  ==============  ==============
Figure                                      East 120 um     East 450 um
==========================================  ==============  ==============
Setup WNS                                   -0.268 ns       +0.678 ns
Setup TNS                                   -0.268 ns       0.000 ns
Hold WNS (fast)                             +0.056 ns       +0.055 ns
Utilization                                 48.8%           48.8%
Trunk buffers                               32              25
==========================================  ==============  ==============

The miss with 120 um ran from ``fwd_rx_bin`` through the block position's
adder and the tag compare to ``tag_event`` (22 cells). The tag check now
compares the tags with the registered next position (commit 04de47d), which
keeps the adder off the path from the pins.

The table gives the worst slack from ``inv_ready`` to each unit's endpoints
in both placements (the stage report's cone list). The lanes' endpoints
are the weight capture registers and the lane clock gates.

==================  =========  ==============  ==============
Unit                Endpoints  East 120 um     East 450 um
==================  =========  ==============  ==============
``g_lane[0]``       74         +0.734          +1.158
``g_lane[1]``       74         +0.811          +1.061
accumulator macros  8          +1.636          +1.260
``u_accum``         19         +1.047          +0.865
``u_ctrl``          6          +2.216          +1.161
``u_framer``        4          +1.563          +0.678
framer macros       2          +1.993          +0.958
``u_fwd_rx``        3          +1.484          +1.252
``u_readout``       5          +1.840          +0.853
``u_swap``          3          +2.310          +1.701
weight macros       4          +0.977          +2.075
==================  =========  ==============  ==============

Run 32 keeps 450 um (commit 04de47d).

3. Run 32
=========

Run 32 is ``make finish`` from a clean checkout of commit 04de47d. It
stopped in the global-route stage, in the setup repair on the global
routes::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin
    'rebuffer55857/X' and net 'net55855' at grid (1804350, 610650): found
    route to 1 pins, expected 2

A buffer that the repair had just inserted had no route to one of its pins
in the incremental global route. The stage now lets that repair end where
it stops; the buffers already inserted stay and are routed with the rest,
and the closure stage repairs what is left on the detailed routes.

The run had already shown two faults of its own at the clock stage.

The clock tree's insertion delay at the slow corner was 4.003 ns at the
clock stage and 3.389 ns after the global-route stage's balancing, against
3.452 and 3.155 ns for the first revision (run 31), whose sign-off figure
was 3.447 ns. With the balancing cells taken out, the taps' own arrivals
spread from 1.94 to 3.05 ns. The 417 taps of the readout queues' entry
gates (194 gates and their copies) lie south-east, and each top-tree cell
stood at the centroid of its taps, so the whole tree leaned south-east and
the framer and weight taps in the north-west came last. Each cell now
stands at the middle of its taps' extent, which brought the taps' spread
to 2.2 to 2.85 ns and the insertion delay at the clock stage to 3.729 ns
in a trial of the clock stage on run 32's placement.

The paths from ``inv_ready`` ended short at many clock gates after the
clock stage, as the table shows. A gate's clock comes about 1.1 ns before
the mean register arrival that the port budgets take as reference, the
gate and its leaf buffer, so a gate leaves about 4.7 ns for the path from
the pin. The lane gates of one stage are copies of one gate spread over
the lane, and synthesis shares their enable (``advance`` with the stage's
valid bit) with the other lane and the control unit, so one enable net
reached 48 gate copies: the last 1.7 ns of the worst path ran through five
buffers of that net. The readout's read slot register, gated by the pop
and therefore by ``advance``, has 97 flops spread over its queue and eight
gate copies. Two changes followed: each copied gate whose enable is formed
by a cell that reaches only gate enables gets its own copy of that cell
beside it (510 cells in the trial), and the read slot now moves in the
cycle after a pop (RTL commit 95e1447; the queue is read again no earlier
than three lane advances later).

The table gives the worst slack from ``inv_ready`` by unit at the clock
stage: run 32, and the trial of the clock stage on run 32's placement with
the tree at the middle of its taps and the enable copies (before the
stage's timing repair; the readout figure of the trial still has the read
slot of 04de47d).

==================  =========  ==============  ==============
Unit                Endpoints  Run 32          Trial
==================  =========  ==============  ==============
``g_lane[0]``       99         -0.056          +0.276
``g_lane[1]``       94         -0.174          +0.238
``u_accum``         49         -0.131          +0.123
``u_framer``        4          +0.166          +0.195
``u_readout``       21         -0.544          -0.665
``u_swap``          8          -0.036          +0.605
==================  =========  ==============  ==============

4. Run 33
=========

Run 33 is ``make groute`` and then ``make finish`` from a clean checkout of
commit 0e72146, with the read slot change (RTL freeze 95e1447), the tree at
the middle of its taps, the enable copies (525 cells) and the global-route
stage's guarded setup repair. The stages up to placement ran at six
threads, the clock and global-route stages at seven and the later ones at
eight, so a clean ``make finish`` at the default eight threads does not
rebuild it byte for byte.

The table gives the stage reports (slow corner for setup and the clock
figures, fast corner for hold).

=========================  ============  ============  ============
Figure                     Clock stage   Global route  Run 32, GR
=========================  ============  ============  ============
Setup WNS                  -0.088 ns     -0.001 ns     -0.726 ns
Setup TNS                  -0.088 ns     -0.001 ns     -5.940 ns
Hold WNS                   +0.043 ns     +0.047 ns     +0.039 ns
Utilization                49.7%         50.0%         49.8%
clk insertion, latest      3.750 ns      3.558 ns      3.389 ns
clk sink spread            0.430 ns      0.443 ns      0.420 ns
Global route overflow      n/a           0             0
=========================  ============  ============  ============

Every unit of the ``inv_ready`` cone meets the slow corner at global route,
the readout's output register gate by +0.047 ns and the accumulator's
pending gate by -0.001 ns the closest (stage report ``groute``). The run
went on to detailed routing on that basis.

The insertion delay is the open figure. At global route the tree with its
cells at the middle of their taps reached 3.558 ns, against 3.389 ns for
run 32's tree at the centroids, although on the placement estimate the
middle had brought the latest tap 0.25 ns earlier. The first revision's
sign-off figure was 0.29 ns above its global-route figure, so run 33 can
be expected near 3.8 ns at sign-off against the specification's 3.5 ns.
The two runs differ in their placement too (the RTL change and the
enable copies), so the comparison of the two trees is not clean.

A static timing session on run 33's global routes (its ``groute.odb``
routed again globally, with the global-route parasitics) put the latest
register at 3.627 ns, in lane 0's stage 4, on a path with no delay cell.
Its clock path, in ns::

    clk (in)                                   0.236
    clk_port_buffer          clkinv_16  0.382 pF  0.411
    clk_tree_root_buffer     clkinv_16  0.336 pF  0.487
    clk_tree_buffer_0        clkinv_16  0.230 pF  0.371
    clk_tree_buffer_01_copy_2 clkinv_16 0.128 pF  0.246
    clk_tree_buffer_011      clkinv_16  0.586 pF  0.485
    clk_tree_buffer_011_0    clkinv_16  0.071 pF  0.358
    u_stage3_gate_copy_1     sdlclkp_4  0.036 pF  0.428
    u_stage3_gate_1_leaf_buffer_0 clkbuf_16 0.065 pF 0.319

Three top-tree nets carry 0.3 to 0.6 pF on the global routes, where the
placement estimate that the copy rules judge saw less: the copy rules
split a tree net by the half-perimeter of its loads (``TREE_SPLIT_SPAN``,
900 um), and a net whose four loads lie close together but whose route
goes round a macro is not split. A trial of the clock stage with
``TREE_SPLIT_SPAN`` at 600 um built the same tree (69 copies, the same
figures), which confirms that the half-perimeter does not see these loads.
The next step is to copy top-tree cells on the global routes, by the
capacitance of their routed nets, in the global-route stage.

A trial of that step on run 33's clock stage found 13 top-tree cells over
0.30 ns of output slew on the global routes (``clk_tree_buffer_011`` at
0.633 ns, the root at 0.356 ns) and copied them, but the next incremental
global route of the balancing stopped::

    [ERROR EST-0104] inconsistent parasitics state

The copies were made on OpenDB inside the session that held the global
routes' parasitics. The step needs a session of its own between the
global route and the balancing, and it is not in the flow.

Run 33 reached detailed routing with no violations and stopped in the
first closure pass, in the incremental global route of its edits::

    closure_1: 85 cells changed, 622 nets to route again, 485 of them clock nets
    Signal 11 received
     2# grt::GlobalRouter::updateDirtyRoutes(bool)
     3# grt::GlobalRouter::endIncremental(bool)

On the detailed routes every one of the 619 taps saw its registers' clock
after 3.45 ns, the closure stage's limit (``CLOSURE_INSERTION_LIMIT``), so
the pass took out every delay cell ahead of a tap with enough setup slack
and changed 485 clock nets at once. The closure stage of run 33 was then
run again with ``CLOSURE_INSERTION_LIMIT=10`` on the command line, which
leaves the tree as the global-route stage balanced it; that run is a
diagnosis of the rest of the layout, and its database is not one that a
clean ``make finish`` gives.

After the first closure pass of that run (extracted parasitics, read in
the sign-off command's order), the figures were as follows.

===================================  ================
Figure                               closure_1
===================================  ================
Setup WNS (slow)                     -0.047 ns
Setup TNS (slow)                     -0.191 ns
Hold WNS (fast)                      +0.036 ns
Slew violations                      36
clk insertion, latest (slow)         3.664 ns
clk sink spread (slow)               0.576 ns
Antenna violations                   0
===================================  ================

The worst setup endpoint is the accumulator's first-touch map gate copy
(``u_accum.g_map[1].u_map_gate_copy_1``), in the ``inv_ready`` cone; the
readout's output gate has +0.032 ns and the lanes about +0.4 ns.

The reroute step after that pass (``flow/reroute.py``) routed 14 nets
again on met3 and met4, added one repeater and 12 diodes, and stopped with
two antenna violations left after its four diode rounds, among them the
net into the accumulator's raw capture gate copy
(``u_accum.g_raw[0].u_capture_gate_copy_1``), which got a diode in two
rounds::

    14 nets routed again on met3 and met4, 1 repeaters and 12 diodes added,
    2 antenna violations left
    reroute: 2 antenna violations left after 4 rounds

Run 33 ends there. Its stages up to the first closure pass are in the
table of ``runs/README.rst``; no sign-off command run was made on it.

5. Next steps
=============

Three faults of run 33 decide the next run: the clock tree's insertion
delay (3.664 ns after the first closure pass, with 0.576 ns of sink
spread), the closure stage's insertion rule, which on such a tree changes
hundreds of clock nets at once, and the reroute step's antenna rounds on
the gate copies' enable nets. The tree needs copies judged on the global
routes, in a session of their own, or fewer taps (the readout queues'
entry gates below one gate for each queue, fed from a higher tree level).
