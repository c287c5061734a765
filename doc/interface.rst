.. ===========================================================================
.. interface.rst
.. Ports, registers and ordering rules of the slice
.. ===========================================================================

==========================
OSC slice interface
==========================

1. Ports
========

The slice has the ports below. Every clk-domain output leaves a register
or a gate driven only by registers, except that ``advance``, which is
inside, depends on ``inv_ready``. Timing budgets are given in the
specification's limits and in the SDC.

1.1 Clocks, resets and test
---------------------------

The table lists the clock, reset and test pins.

===================  =====  =========  ===========================================
Port                 Dir    Width      Function
===================  =====  =========  ===========================================
clk                  in     1          core clock, 83.33 MHz
clk_reg              in     1          register port clock, 20 MHz, asynchronous
rst_n                in     1          core reset, active low, 200 ns minimum
rst_reg_n            in     1          register port reset, active low, 100 ns minimum
scan_en              in     1          scan shift enable
test_mode            in     1          opens clock gates, bypasses reset synchronizers
scan_in              in     8          scan chain inputs (chains 0..6 clk, 7 clk_reg)
scan_out             out    8          scan chain outputs, unread in functional mode
===================  =====  =========  ===========================================

Each ``scan_out`` is driven by the last register of its chain and follows
that register in functional mode.

1.2 Uplink inputs
-----------------

The uplink inputs are valid-only streams on the west edge.

===================  =====  =========  ===========================================
Port                 Dir    Width      Function
===================  =====  =========  ===========================================
up_valid             in     4          bit *n* high: input *n* presents a sample
up_data              in     128        input *n* in bits 32n+31..32n, I high
===================  =====  =========  ===========================================

An input may present at most one sample in any two consecutive cycles. The
sustained rate without overrun is 192 samples per 512 cycles (31.25 Msps)
when the forward and inverse engines never hold the slice. At that rate
every cycle in which the pipeline holds costs the framer one block-read
slot for good. The buffers absorb about 128 samples of backlog per input,
about 335 hold cycles in all at exactly 31.25 Msps, after which OVERRUN is
set and the streams restart (plan 4.4). An engine that holds ``inv_ready``
or ``fwd_tx_ready`` low must therefore leave the uplinks below the block
rate by its own share of hold cycles.

1.3 Forward-transform links
---------------------------

Both forward links are valid/ready links on the north edge.

===================  =====  =========  ===========================================
Port                 Dir    Width      Function
===================  =====  =========  ===========================================
fwd_tx_valid         out    1          a beat is offered
fwd_tx_ready         in     1          the engine takes the beat
fwd_tx_data          out    64         samples 2p (31..0) and 2p+1 (63..32)
fwd_tx_first         out    1          beat 0 of a block
fwd_rx_valid         in     1          a bin beat is offered
fwd_rx_ready         out    1          the slice takes the beat
fwd_rx_data          in     64         bins b (31..0) and b+1 (63..32)
fwd_rx_input         in     2          input of the beat
fwd_rx_bin           in     8          even bin b of the beat
===================  =====  =========  ===========================================

A block is 512 beats. Beat *t* carries input *t* mod 4 and pair *t* div 4
on both links. On the return link the engine may insert gaps. The first
beat of a block must carry input 0 and bin 0, because the slice starts a
block there. ``fwd_tx_data`` and ``fwd_tx_first`` are zero while
``fwd_tx_valid`` is low.

1.4 Inverse-transform link
--------------------------

The inverse link is a valid/ready link on the east edge.

===================  =====  =========  ===========================================
Port                 Dir    Width      Function
===================  =====  =========  ===========================================
inv_valid            out    1          a combined bin is offered
inv_ready            in     1          the engine takes it
inv_data             out    32         combined bin, I high
inv_last             out    1          last word of a block
===================  =====  =========  ===========================================

Each block gives 512 words, bin-major with the beams interleaved: beam 0
bin 0, beam 1 bin 0, beam 0 bin 1, and so on to beam 1 bin 255.
``inv_data`` and ``inv_last`` are zero while ``inv_valid`` is low.

The words of a block leave at a fixed distance from its last return beat,
counted in lane advances, the cycles in which the slice's pipeline moves.
Word *w* enters the output register at the end of the (11 + *w*)-th lane
advance after the one that took the block's beat at position 511 from the
return skid. It is offered from the next cycle and leaves in the next lane
advance. The pipeline holds exactly in the
cycles in which a word is offered and ``inv_ready`` is low, so the engine
sees one word per cycle in sustained traffic and a block every 512
cycles.

1.5 Register port and spare inputs
----------------------------------

The register port and the spare inputs sit on the south edge.

===================  =====  =========  ===========================================
Port                 Dir    Width      Function
===================  =====  =========  ===========================================
reg_req              in     1          request, held until reg_ack rises
reg_we               in     1          1 for a write
reg_addr             in     8          register address
reg_wdata            in     32         write data
reg_ack              out    1          acknowledge, falls after reg_req falls
reg_rdata            out    32         read data while reg_ack is high, else 0
spare_in             in     4          bit 0 throttle in the ECO revision
===================  =====  =========  ===========================================

The requester holds ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable from
the rise of ``reg_req`` until ``reg_ack`` rises. All ``reg_`` signals are
synchronous to ``clk_reg``.

``spare_in`` is not read in the base revision. In the ECO revision
``spare_in[0]`` is the throttle, synchronous to ``clk`` with the uplinks'
4.8 ns budget: while it is high the slice advances and offers a word only
in every other cycle (plan 8.2).

2. Registers
============

Registers are 32 bits wide, at word addresses. Unlisted addresses read as
zero and ignore writes, and are acknowledged like the others.

=======  ========  ======  ====================================================
Address  Name      Access  Contents
=======  ========  ======  ====================================================
0x00     STATUS    R/W1C   bit 0 OVERRUN, bit 1 TAG, bit 2 LOST, bit 3 THROTTLE
0x01     OFFSET    R/W     bin offset of input n in bits 8n+7..8n
0x02     WADDR     R/W     bits 10..0 weight address, bit 31 VALID (read only)
0x03     WDATA     W       weight word, I (Q1.15) in 31..16, Q in 15..0
=======  ========  ======  ====================================================

Every register resets to zero on a core reset. STATUS bits are set by the
events below and cleared by writing 1.

=========  =================================================================
Bit        Set when
=========  =================================================================
OVERRUN    a served uplink sample would overwrite a sample not yet read
TAG        a return beat's tags differ from its block position *t*: input
           tag not *t* mod 4, or bin tag not 2 (*t* div 4)
LOST       an uplink sample arrives while its skid queue holds two samples
           after that cycle's write slot
THROTTLE   ECO revision only: the registered throttle input is high (plan
           8.2); reads as zero in the base revision
=========  =================================================================

The weight address is {lane, beam, input, pair} in bits 10, 9, 8..7 and
6..0. The weight at that address multiplies bin 2 *pair* + *lane* of that
input for that beam. Writing WADDR sets VALID. A write to WDATA with VALID
set writes the weight and increments the address modulo 2048. With VALID
clear it writes nothing and the address does not change. WDATA reads as
zero.

3. Ordering and collisions
==========================

Where two requests can meet on one register, word or resource, the outcome
is fixed as follows.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Weight write to the word that the lane reads in the same cycle
     - The write is performed and the lane's macro read is not issued. The
       lane uses the new word. A lane that leaves stage 1 before the write's
       cycle uses the old word.
   * - Weight write while the lanes hold on the same word
     - The write is performed at once. The held beat reads the new word
       when it leaves stage 1. The register port is never delayed by the
       lanes.
   * - Register request while either domain is in reset
     - Not acknowledged until both domains are out of reset, then executed
       once.
   * - Core reset during a register transfer
     - The request is executed once after the reset, unless its acknowledge
       reached the front end before the front end saw the reset. A weight
       data write repeated after the reset writes nothing, because the
       weight address is no longer valid.
   * - Register port reset during a transfer
     - The transfer is abandoned. The access may have been executed. A
       request held through the reset is executed again as a new request.
   * - OFFSET written while a block is in the lanes
     - The new offsets apply from the first block whose first beat leaves
       stage 5 after the write. A block never mixes two offset values.
   * - Status event and a clearing write in the same cycle
     - The bit stays set.
   * - Uplink write that would overwrite an unread sample
     - The sample is discarded, OVERRUN is set, the block being read is
       completed with zeros for unwritten pairs, and all four streams
       restart together at their next samples.
   * - Uplink sample that arrives while its skid queue holds two samples
       after that cycle's write slot
     - The sample is lost and LOST is set.
   * - Return beat with a wrong input or bin tag
     - The beat is used at its block position, and TAG is set.
   * - Return beats after a core reset that restart in mid-block
     - Discarded until a beat tagged input 0, bin 0 arrives.
   * - Core reset while a block's words are leaving
     - The rest of the block is not sent and ``inv_last`` of that block
       never appears. After the reset the next word offered is word 0 of
       the first full block returned after it.
   * - Block that ends before position 511
     - Not read out. The next block starts at the beat tagged input 0, bin 0
       and takes the same accumulator half.
   * - Accumulator read of an entry whose write is in flight
     - The newest write in flight to that entry supplies the value. The
       macro is not read.
   * - Lane write and readout read of one accumulator entry
     - The readout read compares with the writes in flight like a lane
       read and takes the newest match. The macro is not read.
