.. ===========================================================================
.. integration.rst
.. Notes for placing the slice in the payload processor
.. ===========================================================================

======================
OSC slice integration
======================

1. Placement in the chip
========================

Four identical slices sit between the forward-transform engine and the
inverse-transform engine, one per pair of downlink beams. Each slice is a
hard block with its pins on the edges that face its neighbours: uplink
inputs on the west edge, both forward-transform links on the north edge,
the inverse link on the east edge, and the register port, clocks, resets,
test and spare pins on the south edge. Signals use met1 to met4 only.
Met5 is the chip's power layer, and the block's met5 straps are its supply
pins (``vccd1``, ``vssd1``).

2. Clocks and resets
====================

The chip supplies ``clk`` at 83.33 MHz and ``clk_reg`` at 20 MHz, with no
phase relation between them. The port budgets of the interface
specification count from the mean arrival of the clock at the block's
registers, so the chip-level tree should balance the block's clock pin
against its own registers by that insertion delay. The block reports its
own insertion delay and skew in ``runs/``.

``rst_n`` and ``rst_reg_n`` are asynchronous inputs. Each must stay low for
its minimum time (200 ns and 100 ns). A core reset takes effect two clock
cycles after ``rst_n`` is sampled low, so a reset controller that needs to
know when the links are quiet should wait at least three ``clk`` cycles.

3. Link partners
================

The forward-transform engine must start every block with a beat tagged
input 0, bin 0, and return 512 beats per block. At the sustained uplink
rate of 31.25 Msps it must take one forward beat per cycle, or the framer
reports overruns. The inverse-transform engine receives 512 words per
block, bin-major with the beams interleaved, one per cycle in sustained
traffic. It may hold ``inv_ready`` low for any time: the slice holds its
lanes, and blocks already in the lanes are delivered when it rises again.
At exactly 31.25 Msps per input the framer absorbs about 335 hold cycles of
either engine in all before it reports an overrun and restarts the
streams, so a partner that holds regularly needs uplinks below that rate.
After a core reset the inverse engine must expect a new block: a block cut
by the reset is not completed and its ``inv_last`` is never sent.

4. Revisions and the throttle
=============================

Two revisions of the slice ship. The base revision does not read
``spare_in``, and its STATUS bit 3 reads as zero. The ECO revision is the
base revision's routed database changed by script (``eco/``): in it
``spare_in[0]`` is the throttle input from the payload power controller,
synchronous to ``clk`` with the uplinks' 4.8 ns budget, and STATUS bit 3
(THROTTLE) records that it was high (plan 8.2). In the base revision the
chip ties ``spare_in[0]`` low. In the ECO revision the power controller
drives it, and while it is high the slice advances and offers an inverse
word only in every other cycle, so each block takes twice as long and the
uplinks must stay below 15.6 Msps per input to avoid an overrun.

5. Test
=======

``test_mode`` and ``scan_en`` are held low in functional operation. In
shift mode both clocks run at 25 MHz from the tester. Chains 0 to 6 are on
``clk`` and chain 7 on ``clk_reg``, so the tester must clock both.

6. Views
========

The hand-off views (GDS, LEF, Liberty, netlist, SPEF and SDC) are to be
written by the Makefile from the final database of each revision. The
README says which of them the current flow produces.
