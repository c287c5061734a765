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
hard block in sky130hd with ten SRAM macros, about 2929 x 2448 um
(specification, section 10.1). The hand-off abstract gives the exact
outline. Signals use met1 to met4 only. Met5 is the chip's power layer,
and the block's met5 straps are its supply pins (``vccd1``, ``vssd1``).
The two revisions of section 9 have the same outline, pins and pin order,
so either fits the same site.

2. Pins by edge
===============

Each pin faces the neighbour that drives or reads it. The pins are placed
by script from the macro placement, each group spread evenly over the
region that uses it and set on the routing tracks (specification, section
10.3). North and south pins are met2 shapes of 0.30 x 1.20 um, and west
and east pins are met3 shapes of 1.20 x 0.30 um.

The table lists the 411 signal pins by edge, in their order along the
edge. Every bus runs from bit 0 in the stated direction.

=====  =====  ==========================================  ===================================
Edge   Pins   Group, in order                             Position
=====  =====  ==========================================  ===================================
West   132    ``up_valid[n]`` then ``up_data`` bits       over the framer buffers, north to
              32n to 32n+31, for n = 0 to 3               south, input 0 at the north end
North  67     ``fwd_tx_valid``, ``fwd_tx_ready``,         over the framer buffers, west to
              ``fwd_tx_first``, ``fwd_tx_data``           east
North  76     ``fwd_rx_valid``, ``fwd_rx_ready``,         over the weight banks, west to east
              ``fwd_rx_input``, ``fwd_rx_bin``,
              ``fwd_rx_data``
East   35     ``inv_valid``, ``inv_ready``,               300 um centred on the accumulator
              ``inv_last``, ``inv_data``                  banks, north to south
South  75     ``reg_req``, ``reg_we``, ``reg_addr``,      300 to 11 um west of the centre,
              ``reg_wdata``, ``reg_ack``, ``reg_rdata``   west to east
South  4      ``spare_in[3]`` to ``spare_in[0]``          west to east, ``spare_in[0]`` at
                                                          the centre
South  22     ``scan_en``, ``test_mode``, ``rst_n``,      7 to 50 um east of the centre
              ``clk``, ``clk_reg``, ``rst_reg_n``, then
              ``scan_in[n]``, ``scan_out[n]`` for n = 0
              to 7
=====  =====  ==========================================  ===================================

The slice is timed with a ``sky130_fd_sc_hd__buf_2`` driving every input
and 10 fF on every output, and every net is held to a 0.5 ns slew. A chip
net with more load or a weaker driver needs a buffer next to the pin.
Every clk-domain output leaves a register or a gate fed only by registers
(interface specification, section 1).

3. Clocks
=========

The table lists the two clocks, whose port names are also their SDC names.

=========  ======================  ============  =========================================
Clock      func period             shift period  Contents
=========  ======================  ============  =========================================
clk        12.000 ns (83.33 MHz)   40.0 ns       every unit except the register front end
clk_reg    50.0 ns (20 MHz)        40.0 ns       register port front end
=========  ======================  ============  =========================================

The two clocks have no phase relation. Every signal between them passes a
two-stage synchronizer or is held by a four-phase handshake. Both pins are
on the south edge, where a port cell (``clkinv_16`` for ``clk``,
``clkbuf_16`` for ``clk_reg``) drives the block's own tree. The
specification's tree limits are 0.6 ns of skew and 3.5 ns of insertion
delay at the slow corner, with the SRAM clock pins counted as sinks
(specification, section 11.1). The constraints add 0.36 ns of setup and
50 ps of hold uncertainty to both clocks.

``clk_reg`` may stop while ``rst_n`` is high, and a transfer in progress
completes when it runs again. It must run while ``rst_n`` is low.

In functional operation ``scan_en`` and ``test_mode`` are held low and
``scan_out`` is left unread. In shift mode both are 1, ``test_mode`` opens
every clock gate, and the tester runs both clocks at 25 MHz, because chains
0 to 6 are on ``clk`` and chain 7 on ``clk_reg`` (specification, section 12).

4. Port budgets
===============

The table gives the budgets in ns as the constraint files set them, in
both modes. An input budget is the time after the reference clock arrival
by which the partner's data must reach the pin. An output budget is the
time left outside the slice, from the pin to the partner's register with
its setup. Every minimum is 0.

=========  ====================================================  =======  =====  ======
Interface  Ports                                                 Clock    Input  Output
=========  ====================================================  =======  =====  ======
Uplink     ``up_valid``, ``up_data``                             clk      4.8
Forward    ``fwd_tx_ready``, ``fwd_rx_valid``, ``fwd_rx_data``,  clk      5.4
           ``fwd_rx_input``, ``fwd_rx_bin``
Forward    ``fwd_tx_valid``, ``fwd_tx_data``, ``fwd_tx_first``,  clk             5.4
           ``fwd_rx_ready``
Inverse    ``inv_ready``                                         clk      5.4
Inverse    ``inv_valid``, ``inv_data``, ``inv_last``             clk             5.4
Spare      ``spare_in``                                          clk      4.8
Register   ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``  clk_reg  25.0
Register   ``reg_ack``, ``reg_rdata``                            clk_reg         25.0
Scan       ``scan_in[6:0]``, ``scan_out[6:0]``                   clk      8.0    8.0
Scan       ``scan_in[7]``, ``scan_out[7]``                       clk_reg  8.0    8.0
=========  ====================================================  =======  =====  ======

The scan budgets are the project's own, 8 ns at each end of the 40 ns
shift period. ``scan_en`` and ``test_mode`` are constant in each mode. The
resets are asynchronous, and each path from a reset pin to its
synchronizers is bounded to 12 ns inside the slice.

Every budget counts from the mean clock arrival at the registers of its
clock, not from the clock pin. The constraint files compute this with the
sign-off command's ``at_mean_arrival``. Before the clock tree is built the
budgets count from the ideal clock edge. Once it is built, each delay takes
a reference pin, the clock pin of the one register whose arrival (midway
between early and late) lies nearest the mean arrival of all that clock's
registers at every corner. Clock gates and the SRAM macros are left out of
the mean. Sign-off and the view writer read the constraints again on the
routed tree, and the hand-off SDC names the reference register.

At chip level the clock should therefore reach the slice's ``clk`` pin
earlier than the link partners' registers by the slice's insertion delay,
so that both ends of a link count from the same instant. ``clk_reg`` is
treated alike for the register port. The specification allows at most
3.5 ns of insertion delay, and the measured figure is in the README's
targets table.

5. Resets
=========

Each clock domain has its own active-low reset. The table gives the
minimum low time and the synchronization of each.

=============  =======  =======  =================================================
Reset          Domain   Minimum  Synchronization
=============  =======  =======  =================================================
``rst_n``      clk      200 ns   both edges, through two clk flip-flops
``rst_reg_n``  clk_reg  100 ns   asserts at once, released through a two-stage
                                 reset synchronizer
=============  =======  =======  =================================================

With ``clk_reg`` slower than 20 MHz, ``rst_n`` is held low for at least
four and ``rst_reg_n`` for at least two ``clk_reg`` periods.

If ``rst_n`` is sampled low at the end of clk cycle *c*, the core is in
reset from cycle *c* + 2, and it runs normally in the two cycles between.
If it is sampled high at the end of cycle *d*, cycle *d* + 2 is the first
normal cycle, so ``clk`` must run while ``rst_n`` is low. The 200 ns cover
the two synchronizer stages and let the register front end see the reset
and the core's acknowledge fall on at least one ``clk_reg`` edge each
(specification, section 2.2). A core reset returns the clk domain to idle
and the registers of section 7 to zero. The SRAM contents, and so the
loaded weights, are kept. While the core is in reset ``fwd_tx_valid``,
``fwd_rx_ready`` and ``inv_valid`` are low.

If ``rst_reg_n`` is sampled high at the end of clk_reg cycle *e*, cycle
*e* + 2 is the first normal cycle. While the domain is in reset ``reg_ack``
is low and a transfer in progress is abandoned (specification, section
2.3).

The specification sets no order between the two resets. Either can be
applied alone while the other domain runs, or both together. A register
request made while either domain is in reset is acknowledged once both
are out of reset and executed once, and the weight address must be
written again after a core reset (interface specification, section 3). In
shift mode ``test_mode`` bypasses both reset synchronizers.

6. Link partners
================

Each uplink input presents at most one sample in any two consecutive
cycles. At the sustained 31.25 Msps per input the forward-transform engine
must take one beat per cycle, and it returns 512 beats per block from the
beat tagged input 0, bin 0 (interface specification, section 1.3). The
inverse engine receives 512 words per block, bin-major with the beams
interleaved, one per cycle in sustained traffic. It may hold ``inv_ready``
low for any time, and the blocks already in the lanes are delivered when
it rises again. At exactly 31.25 Msps the framer absorbs about 335 hold
cycles of either engine in all before it sets OVERRUN and restarts the
streams, so a partner that holds regularly needs slower uplinks
(interface specification, section 1.2). A block cut by a core reset is not
completed, and its ``inv_last`` never appears.

7. Register map
===============

The register port is a four-phase handshake in the clk_reg domain. The
requester holds ``reg_we``, ``reg_addr`` and ``reg_wdata`` with ``reg_req``
until ``reg_ack`` rises, and ``reg_ack`` falls after ``reg_req`` falls.
``reg_rdata`` is valid while ``reg_ack`` is high and zero otherwise. The
table lists the registers, which are 32 bits wide at word addresses and
reset to zero on a core reset (interface specification, section 2).
Unlisted addresses read as zero, ignore writes and are acknowledged.

=======  ========  ======  ====================================================
Address  Name      Access  Contents
=======  ========  ======  ====================================================
0x00     STATUS    R/W1C   bit 0 OVERRUN, bit 1 TAG, bit 2 LOST, bit 3 THROTTLE
0x01     OFFSET    R/W     bin offset of input n in bits 8n+7..8n
0x02     WADDR     R/W     bits 10..0 weight address, bit 31 VALID (read only)
0x03     WDATA     W       weight word, I (Q1.15) in 31..16, Q in 15..0
=======  ========  ======  ====================================================

STATUS bits are sticky and are cleared by writing 1, and a bit that is set
in the same cycle as its clear stays set. A new OFFSET applies from the
first block whose first beat leaves the swap stage after the write.

The weight address is {lane, beam, input, pair} in bits 10, 9, 8..7 and
6..0. Writing WADDR sets VALID, and each WDATA write with VALID set writes
one weight and increments the address modulo 2048, so the four weight
banks load with one WADDR write and 2048 WDATA writes, also during
traffic. The outcome of every collision with the lanes and with the
resets is fixed in the interface specification, section 3.

8. Power
========

The slice has one supply pair, ``vccd1`` and ``vssd1``, with its sign-off
corner at 1.60 V. The grid has met1 rails along the rows, met4 straps and
met5 straps (specification, section 11.3). The met5 straps run west to east
over the whole core, 1.60 um wide at a pitch of 27.20 um for each net, with
``vccd1`` and ``vssd1`` alternating 13.6 um apart. They cross the macros
and join their met4 rings, and they are the supply pins of the abstract.

The chip grid joins the straps at their ends on the west and east edges.
The sign-off IR analysis feeds the slice there and nowhere else, so the
drop includes the block's own met5. Each strap has one feed point at each
end, one strap width in from the end. The table gives the feed points as
both revisions' sign-off configurations list them, in um from the block's
lower-left corner. ``scripts/power_sources.py`` writes them from the placed
database, and it is run again whenever the die size changes.

=========  ======  ===========  ==================  =====================================
Net        Straps  Feed points  x                   y
=========  ======  ===========  ==================  =====================================
``vccd1``  89      178          11.72 and 2918.94   38.08 to 2431.68, every 27.20
``vssd1``  89      178          11.72 and 2918.94   24.48 to 2418.08, every 27.20
=========  ======  ===========  ==================  =====================================

The specification's static IR-drop limit is 3% of 1.60 V (48 mV) per rail
at the slow corner, counted from these feed points, with the activity of
the testbench's sustained workload and each SRAM counted at 6 mW. The
specification gives this whole 3% to the slice as one level and sets aside
no share for the chip grid, whose drop up to the feed points adds to the
slice's. The chip team must therefore hold the sum within the chip's own
3%, and the slice's measured share is in the README's targets table.

With every input idle, the standard-cell and clock-tree power is at most
15% of the sustained-workload figure, with the macros excluded
(specification, section 11.1).

9. Revisions and the throttle
=============================

Two revisions ship, because the payload power controller's throttle is not
yet approved. The ECO revision is the base revision's routed database
changed by script (``eco/``). The macros and the power grid stay as in the
base, the new flops join existing clock gate leaves and scan chains, and
at most 200 cells are added or moved. The table lists what differs.

==========================  ===============================  =================================
Item                        Base revision                    ECO revision
==========================  ===============================  =================================
``spare_in[0]``             not read, tied low by the chip   throttle input from the payload
                                                             power controller
``spare_in[3:1]``           not read                         not read
``throttle_ok``             constant 1                       ``!throttle_in | throttle_phase``
STATUS bit 3                reads as zero                    THROTTLE, sticky
Sign-off configuration      ``signoff/osc_slice.toml``       ``signoff/osc_slice_eco.toml``
Hand-off views              ``build/osc_slice/handoff``      ``build/osc_slice_eco/handoff``
==========================  ===============================  =================================

In both revisions the advance decision is one AND of named terms,
``advance = ready_ok & throttle_ok`` with ``ready_ok = inv_ready |
!out_full``. The throttle term joins the output valid as well, as
``inv_valid = out_full & throttle_ok & !core_rst``. In the base revision
``throttle_ok`` is 1, ``spare_in[0]`` takes the south pin nearest the
decision, and free sites are left near the decision logic and the
register file (specification, section 8.1).

In the ECO revision ``spare_in[0]`` is sampled at the end of every cycle
into ``throttle_in``. A second register, ``throttle_phase``, loads 0 in
every cycle in which ``throttle_in`` is low and toggles in every cycle in
which it is high. If the pin is sampled high at the end of cycle *c*, cycle
*c* + 1 is removed, *c* + 2 is allowed, and so on while it stays high,
counting clock cycles rather than lane advances. In a removed cycle
``advance`` and ``inv_valid`` are low, so the lanes, the framer's block
reads and the output hold. THROTTLE is set in every cycle in which
``throttle_in`` is high. A core reset clears both registers and THROTTLE,
and a register port reset changes none of them. While the throttle is high
the slice carries half the block rate, and uplinks above 15.6 Msps per
input overrun (specification, section 8.2).

The pin is sampled by one register with no synchronizer, so the power
controller must drive it from the ``clk`` domain within its 4.8 ns budget,
or the chip must synchronize it to ``clk`` first. The scan chains of the
two revisions differ, so test patterns come from each revision's netlist.

10. Hand-off views
==================

``make views`` writes the views of both revisions into
``build/osc_slice/handoff`` and ``build/osc_slice_eco/handoff``
(``make views-base`` and ``make views-eco`` write one each).
It reads ``final.odb`` and ``final.gds`` as they stand and never starts the
flow, and where one is missing it names the target that builds it
(``make finish`` or ``make eco-route``). Both revisions use the cell name
``osc_slice`` and the file names in the table.

===========  ===========================  ==============================================
View         Files                        Contents
===========  ===========================  ==============================================
Layout       ``osc_slice.gds``            the kit's cells and the SRAMs merged
Abstract     ``osc_slice.lef``            pins on their edges, met1 to met4 blocked over
                                          the whole outline, ``vccd1`` and ``vssd1`` on
                                          met5 and no met5 blockage
Models       ``osc_slice_slow.lib``,      Liberty timing models at ss 100 C 1.60 V,
             ``osc_slice_typical.lib``,   tt 25 C 1.80 V and ff -40 C 1.95 V, in func
             ``osc_slice_fast.lib``       mode
Netlist      ``osc_slice.v``              without tap, fill and decap cells
Parasitics   ``osc_slice_slow.spef``,     extracted with the kit's maximum, nominal and
             ``osc_slice_typical.spef``,  minimum rules
             ``osc_slice_fast.spef``
Constraints  ``osc_slice_func.sdc``,      each mode with the tree built and the
             ``osc_slice_shift.sdc``      reference registers named
===========  ===========================  ==============================================

Each corner is written in an OpenROAD session of its own, because with
several corners loaded the fast model took the slow clock-to-output. The
vias get the kit's resistance before extraction, as in sign-off, and the
constraints are read after the SPEF, so the budgets take the reference
register of the routed tree. Every model uses the SRAMs' typical views,
so the SRAM arcs of the slow and fast models are estimates.

``make views-check`` reads the views of every revision that has them. For
each corner an OpenROAD check reads the abstract and the model. It fails on
a signal pin off its planned edge or off met1 to met4, a supply pin off
met5, a met5 blockage, or a signal layer not blocked over the whole
outline. It links a wrapper with one instance of the model, which proves
that abstract and model have the same pins, reads the project's func
constraints with ideal clocks, and fails on a negative setup or hold slack
at any port group, or on no timed path at the uplink, forward, inverse or
register ports. An OpenSTA check reads the netlist, the slow SPEF and the
hand-off func SDC, and fails when its worst setup slack differs by more
than 20 ps from the slow func figure of the revision's sign-off report. A
warning in the constraints fails either check. A revision without views is
skipped with a note, and the target fails only when neither has views. The
GDS, the typical and fast SPEF and the shift SDC are not read back. ``make
views-check-case`` shows both checks failing on spoiled inputs.

The model check has a known weakness. It reads input budgets 0.5 to
0.65 ns more optimistic than the flat netlist, because the model carries
no on-chip-variation derate and OpenSTA clocks a model's registers at its
minimum insertion delay. A passing model is therefore no proof that the
budgets hold. The chip team should time the slice flat, or with the
netlist and the SPEF of each corner, for sign-off, and use the Liberty
models for planning.
