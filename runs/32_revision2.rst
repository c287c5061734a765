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
