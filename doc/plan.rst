.. ===========================================================================
.. plan.rst
.. Specification, floorplan and clocking of the slice
.. ===========================================================================

=================================
OSC slice specification and plan
=================================

1. Design
=========

The overlap-save combiner slice (``osc_slice``) sits between the
forward-transform engine and the inverse-transform engine of the payload
processor. It frames four uplink sample streams into overlapping blocks of
256 samples, sends them to the forward transform, multiplies each returned
bin by one complex weight per downlink beam, moves each product by a
per-input bin offset, sums the four inputs per beam and streams the two
combined spectra to the inverse transform. Weights, offsets and status are
reached through a request/acknowledge register port in its own clock domain.

The slice is one flat level in sky130hd with ten SRAM macros from the kit's
``sky130_sram_macros``. The top parameter ``LANES`` is 2, the number of bins
that the lanes take in each lane advance. The value 1 is reserved for a smaller
variant and is rejected at elaboration in this revision.

Ports and registers are listed in the interface specification
(``interface.rst``). This document gives the cycle behaviour behind them,
the floorplan and the clocking. The reference model (``model/``) follows it
cycle for cycle.

1.1 Notation
------------

Cycle *c* of a clock is the interval from its rising edge *c* to its rising
edge *c+1*. A register that "loads in cycle *c*" takes its new value at edge
*c+1* and shows it from cycle *c+1* on. Inputs are sampled at the end of the
cycle in which they are driven. A quantity "in cycle *c*" is its value after
edge *c* has settled.

Sample and bin words are 32 bits, I in bits 31..16 and Q in bits 15..0, both
two's complement. ``sat16`` limits a value to -32768..32767.

2. Clocks, resets and modes
===========================

2.1 Clocks
----------

The table lists the clocks. The names are the port names and the SDC clock
names.

=========  ===========  ============  ========================================
Clock      func period  shift period  Contents
=========  ===========  ============  ========================================
clk        12.000 ns    40.0 ns       every unit but the register front end
clk_reg    50.0 ns      40.0 ns       register port front end
=========  ===========  ============  ========================================

The two clocks are asynchronous. Every signal that passes between them goes
through a two-stage synchronizer (``osc_sync``) or is held stable by a
four-phase handshake while it is sampled.

2.2 Core reset
--------------

``rst_n`` resets the clk domain. It is synchronized on both edges by two
flip-flops clocked by clk, so that every clk-domain register, and every
SRAM input, changes only at a clock edge. If ``rst_n`` is sampled low at the
end of cycle *c*, the core is in reset in cycle *c+2*, and every clk-domain
register with a reset value loads it in that cycle. If ``rst_n`` is sampled
high at the end of cycle *d*, the core is in reset for the last time in cycle
*d+1*, and cycle *d+2* is the first cycle of normal operation, with every
register at its reset value.

While the core is in reset, ``fwd_tx_valid``, ``fwd_rx_ready`` and
``inv_valid`` are low, so no transfer takes place on a clk-domain link. In
the two cycles between ``rst_n`` falling and the core entering reset the
slice runs normally. A core reset returns the clk domain to idle: framer,
forward queue, return skid, lanes, readout queues, output register, status,
offsets and the weight address with its valid bit. SRAM contents are kept.
The register port front end keeps running (section 9.4).

The minimum ``rst_n`` low time is 200 ns. It covers the two clk
synchronizer stages, and lets the register front end see the reset and the
core's acknowledge fall on at least one clk_reg edge each, which section 9.4
relies on. With clk_reg slower than 20 MHz, ``rst_n`` is held low for at
least four clk_reg periods.

2.3 Register port reset
-----------------------

``rst_reg_n`` resets the clk_reg domain. It asserts asynchronously and is
released through a two-stage reset synchronizer (``osc_reset_sync``): if
``rst_reg_n`` is sampled high at the end of clk_reg cycle *e*, cycle *e+2*
is the first cycle of normal operation. While the domain is in reset
``reg_ack`` is low and no request is taken. A transfer in progress is
abandoned. The core completes its half of the handshake by itself, and the
front end starts no new transfer until the core's acknowledge has fallen.
A request still held high after the reset is performed as a new request.

The minimum ``rst_reg_n`` low time is 100 ns (two clk_reg periods). With
clk_reg slower than 20 MHz, ``rst_reg_n`` is held low for at least two
clk_reg periods.

2.4 Modes
---------

In ``func`` mode ``test_mode`` and ``scan_en`` are 0. In ``shift`` mode
both clocks run at 25 MHz from the tester, ``scan_en`` is 1 and
``test_mode`` is 1. ``test_mode`` opens every clock gate through its test
enable and bypasses both reset synchronizers, so that the resets follow the
pins directly. Scan ports are declared in the RTL, with ``scan_out`` tied
low until the chains are stitched in the layout.

3. Block structure
==================

The table lists the units. SRAMs, clock gates and synchronizers sit behind
wrappers.

==================  =========================================================
Unit                Function
==================  =========================================================
``osc_framer``      input skid queues, write slots into the framer buffers,
                    block start, overrun and flush, forward send queue
``osc_fwd_rx``      return link capture, block position, two-entry skid
``osc_lane``        weight read and two complex multiplies, one per beam
``osc_swap``        bin offset add, parity swap, accumulator address
``osc_accum``       four accumulator banks, read-modify-write, forwarding,
                    first-touch maps, readout reads in free read slots
``osc_readout``     two readout queues of 97 word pairs, the output
                    register and the inverse send link
``osc_ctrl``        ``advance``, stage valid bits and block positions
``osc_regs``        register file in the clk domain
``osc_regport``     clk_reg front end and the request/acknowledge crossing
==================  =========================================================

The ten macros are listed below with the accesses that each port carries.

===================================  =================================  =============  =============
Instance                             Macro                              Port 0 (RW)    Port 1 (R)
===================================  =================================  =============  =============
``u_frm0``, ``u_frm1``               sky130_sram_2kbyte_1rw1r_32x512_8  sample writes  block reads
``u_w00 u_w01 u_w10 u_w11``          sky130_sram_2kbyte_1rw1r_32x512_8  weight writes  lane reads
``u_acc00 u_acc01 u_acc10 u_acc11``  sky130_sram_1kbyte_1rw1r_32x256_8  lane writes,   lane reads,
                                                                                       readout reads
===================================  =================================  =============  =============

``u_frm0`` holds even samples and ``u_frm1`` odd samples, at address
{input, ring pair}. ``u_w<l><b>`` holds the weights of lane *l* and beam
*b* at address {input, pair}. ``u_acc<b><e>`` holds the sums of beam *b*
for output bins of parity *e*, at address {half, pair}.

Every macro latches its inputs at a rising edge and returns read data after
the following falling edge. Each read is captured at the next rising edge
whatever ``advance`` is, and a select ahead of the consuming logic takes
the captured word when the stage has held. The macro model drives unknown
data one nanosecond after each rising edge, so no read data is used after
that edge. A read and a write of one word on the two ports in the same
cycle is never issued. The SRAM wrappers carry an assertion on that case,
which fails every bench run that reaches it.

4. Framer
=========

4.1 Uplink inputs
-----------------

Input *n* presents a sample in ``up_data[32n+31:32n]`` in each cycle in
which ``up_valid[n]`` is high. The link has no back-pressure. An input may
present at most one sample in any two consecutive cycles.

Each input has a skid queue of two samples. A sample presented in cycle *c*
enters the queue at the end of cycle *c* if the queue holds fewer than two
samples after that cycle's write slot. Otherwise it is lost and status bit
``LOST`` is set. At the stated rate limit no sample is lost, except at a
restart after an overrun (section 4.4).

4.2 Write slots
---------------

A two-bit slot counter counts every cycle from 0 after reset. In a cycle
with count *s*, ``u_frm0`` port 0 serves input *s* and ``u_frm1`` port 0
serves input (*s* + 2) mod 4. An input is served when its queue is not empty
and the parity of its next sample index ``w[n]`` equals the buffer's
(``u_frm0`` even, ``u_frm1`` odd). A served sample leaves the queue.

``w[n]`` counts the samples of input *n* written since the last reset or
restart. In normal operation a served sample is written at address
{*n*, (``w[n]`` div 2) mod 128} and ``w[n]`` increments. Sample *i* of the
stream of input *n* is therefore stored in ring position *i* mod 256.

4.3 Blocks
----------

Block *k* of each input holds samples 192 *k* to 192 *k* + 255, so each
block repeats the previous block's last 64 samples. Its 512 beats are sent
in the order *t* = 0..511, where beat *t* carries input *t* mod 4 and pair
*p* = *t* div 4, that is, samples 2 *p* and 2 *p* + 1 of the block in bits
31..0 and 63..32. Beat 0 carries ``fwd_tx_first``.

The framer is idle or reading one block. Block *k* starts at the end of a
cycle in which the framer is idle or issues beat 511 of block *k* - 1, is
not flushing, and every input has ``w[n]`` >= 192 *k* + 128. Its first beat
can be issued in the next cycle. A block can therefore follow the previous
one without an idle cycle, and 512 cycles per block are sustained with
every uplink at 31.25 Msps. If a block could start only in an idle cycle,
each block would take 513 cycles and such uplinks would overrun after
about 330 blocks.

Beat *t* is ready when its pair has been written, that is
``w[n]`` >= 192 *k* + 2 *p* + 2 for *n* = *t* mod 4. In cycle *c* the beat
is issued when ``advance`` is high, the beat is ready (or the framer is
flushing), and the forward queue has room: the queue count in cycle *c*
plus one if a beat was issued in cycle *c* - 1 is below four. An issued beat
reads both buffers through port 1 at {*n*, (96 *k* + *p*) mod 128} and
enters the forward queue at the end of cycle *c* + 1. After beat 511 is issued
*k* increments, and the framer reads the next block if it started in that
cycle or is idle otherwise.

The sample count of the oldest unread sample of input *n* is
*R* = min(192 *k* + 2 *p*\ :sub:`n`, 192 (*k* + 1)) while block *k* is
being read, where *p*\ :sub:`n` is the number of the block's pairs of
input *n* issued before the cycle, and *R* = 192 *k* while the framer is
idle. *R* stops at 192 (*k* + 1) because samples 192 (*k* + 1) onward are
the first 64 samples of block *k* + 1 and stay unread until block *k* + 1
issues them.

4.4 Overrun and flush
---------------------

A served sample with ``w[n]`` >= *R* + 256 would overwrite a sample not yet
read. It is discarded, status bit ``OVERRUN`` is set and the framer flushes
from the next cycle on. While it flushes, an input is served in both of its
write slots whatever the parity of ``w[n]``, every served sample is
discarded, no ``w[n]`` changes and no overrun is detected. The queues thus
drain at two samples in four cycles. At the restart ``w[n]`` returns to
0, so an input whose next slot is its odd one waits two cycles more, and an
input that runs faster than one sample in four cycles can lose one sample
there, which sets ``LOST``. A block being read is completed: its ready beats
are read from the buffers, and a beat that is not ready is issued with
both samples zero and no SRAM read. In the first cycle in which the framer
flushes and is idle, it restarts at the end of that cycle: every ``w[n]``
and *k* return to 0 and flushing ends. The next sample served for each
input is sample 0 of its new stream, so a lag between inputs is removed,
and the first block after a restart has no overlap with earlier samples.

4.5 Forward send queue
----------------------

The forward queue holds four beats. ``fwd_tx_valid`` is high when the queue
is not empty and the core is not in reset, and ``fwd_tx_data`` and
``fwd_tx_first`` show the oldest beat. They are zero while
``fwd_tx_valid`` is low. A beat leaves in each cycle in which
``fwd_tx_valid`` and ``fwd_tx_ready`` are both high. The issue rule of
section 4.3 keeps the queue from overflowing and allows one beat per cycle,
because it counts a beat issued in the previous cycle whose data has not
yet arrived.

5. Return link
==============

A beat is transferred in a cycle in which ``fwd_rx_valid`` and
``fwd_rx_ready`` are high. ``fwd_rx_ready`` is high when the core is not in
reset and the return skid holds fewer than two beats. Bits 31..0 carry bin
``fwd_rx_bin`` and bits 63..32 bin ``fwd_rx_bin`` + 1 (mod 256) of input
``fwd_rx_input``.

After a core reset the return capture is not synchronized. A transferred
beat is discarded until one arrives with input 0 and bin 0. That beat and
every later one is pushed into the skid with a block position: 0 for a beat
tagged input 0 and bin 0, otherwise the previous position plus one, modulo
512. A beat transferred in cycle *c* is in the skid from cycle *c+1*, so the
earliest lane advance that takes it is that of cycle *c+1*. A pushed beat
whose input tag differs from its position mod 4 sets status bit ``TAG``,
and so does one whose bin tag differs from 2 (position div 4). A beat at
position 0 starts a block, and a beat at position 511 ends one. The lanes
address weights and accumulators from the position, never from the tags
(section 6.3).

6. Pipeline and ``advance``
===========================

6.1 Lane advances
-----------------

Every cycle in which ``advance`` is high is a lane advance. In a lane
advance every lane register moves on by one stage, the skid gives its
oldest beat to the first stage or, if it is empty, an empty beat, the
macros on the lane ports are selected, the readout reads in its free
slots (section 6.7) and the output register takes its next word
(section 6.8). The framer issues beats only in lane advances
(section 4.3). A block takes 512 lane advances.

6.2 The advance decision
------------------------

``advance`` is computed in each cycle as an AND of named terms:

``advance = ready_ok & throttle_ok``

``ready_ok = inv_ready | !out_full``

``out_full`` is the register that shows a word in the output register
(section 6.8). The lanes therefore hold only in a cycle in which a word is
offered on the inverse link and the engine does not take it.
``throttle_ok`` is 1 in this revision. ``inv_ready`` enters ``advance``
with no register between them, and every other term is registered.

6.3 Lane stages
---------------

A beat moves through eight stages, one per lane advance. The lane advance
that takes it from the skid puts it into stage 1, and each later lane
advance moves it on by one stage.

=====  ==============================================================
Stage  Work
=====  ==============================================================
1      weight read issue at {input, pair} in all four banks
2      weight capture through the fresh-or-held select
3      four 16x16 products per beam, each as a carry-save pair
4      complex combine, rounding and saturation
5      offset add, parity swap, accumulator address
6      accumulator read issue, first-touch lookup, forwarding compare
7      accumulator read capture
8      forwarding select, add and saturation, write
=====  ==============================================================

The products of a beat are written at the end of the lane advance in which
it leaves stage 8, the eighth lane advance after the one that took it from
the skid.

The lanes take a beat's input and pair from its block position *t*
(section 5): input *t* mod 4 and pair *t* div 4. The beat's tags are only
checked. A wrongly tagged beat therefore sets TAG and still touches the
entries of its position, and every block of 512 beats touches every
accumulator entry.

6.4 Weights and products
------------------------

Lane *l* (0 or 1) takes bin *k* = 2 *p* + *l* of the beat's input with data
*x* from its half of the beat, and beam *b* takes weight *w* from
``u_w<l><b>`` at address {input, *p*}. With *w* = (*wr*, *wi*) in Q1.15 and
*x* = (*xr*, *xi*):

| *yr* = sat16((*wr* *xr* - *wi* *xi* + 2\ :sup:`14`) >> 15)
| *yi* = sat16((*wr* *xi* + *wi* *xr* + 2\ :sup:`14`) >> 15)

where >> is an arithmetic shift, so each component is rounded half up.

Stage 3 forms each product with radix-4 Booth rows of the bin component and
a tree of 3:2 compressors, and registers the last sum and carry vectors (34
bits each, exact modulo 2\ :sup:`34`). It holds no carry-propagate adder.
Stage 4 compresses the two pairs of a component with the rounding constant
(2\ :sup:`14`, plus 2 for the inverted pair of the subtracted product) and
adds once before the shift and saturation. A single 16x16 multiply with its
final adder filled the whole cycle at the slow corner after routing, and
this split leaves both stages about half a cycle.

The weight used is the bank's word after every weight write executed in
the cycle in which the beat leaves stage 1 or earlier (section 9.3).

6.5 Offset and swap
-------------------

For input *n* with offset *o*, the product of lane *l* goes to output bin
*j* = (2 *p* + *l* + *o*) mod 256, in bank ``u_acc<b><e>`` with
*e* = *j* mod 2, at pair *j* div 2. The two lanes of a beat always reach
different parities. The offsets used for a block are the OFFSET register's
value in the cycle in which the block's first beat leaves stage 5, and they
stay in use until the next block's first beat leaves stage 5.

6.6 Accumulation
----------------

Each block accumulates in one half of the accumulator banks. The first
block after reset takes half 0. A block that reaches position 511 is full,
and the next block takes the other half. A block that ends short is not
read out and leaves its half to the next block, so a half is never written
before the last full block in it has been read out. For each half, a
first-touch map holds one bit per parity and pair, shared by both beams.
The beat at position 0 sees an empty map, so both its entries are first
touches, and when it leaves stage 6 the map holds only its two entries.
Each later beat sets the bits of its two entries when it leaves stage 6.

A product whose entry was not yet touched in its block is written as it
is. Otherwise it is added to the entry, each component with sat16. The
inputs are thus summed in arrival order. An entry whose write is still in
flight when it is read is taken from that write: the read compares its
half and pair with the two writes ahead of it in the same bank (stages 7
and 8) and takes the newer match. A matched read or a first touch does not
read the macro. Port 0 of each accumulator bank carries only the lane
writes.

6.7 Readout
-----------

A full block is read out while the lanes carry the next blocks. Let *A* be
the lane advance in which its beat at position 511 is in stage 6. From
lane advance *A* + 1 on, the two banks of parity *e* read the block's half
in pair order 0 to 127 through port 1, one pair in each lane advance in
which port 1 of that parity carries no lane read: the beat in stage 6 is
empty, or its entry of parity *e* is a first touch or is taken from a
write in flight. Both beams of a parity read the same pair. A readout read
uses the forwarding compare of section 6.6: if its entry matches a write
in stage 7 or 8, the macros are not read and the newer match supplies the
word.

A readout read issued in lane advance *r* is captured at the next clock
edge, passes a raw register in the next lane advance and the forwarding
select in the lane advance after that (*r* + 2), which loads the parity's
staging register. The staged pair of words is written into the parity's
readout queue at the end of the following clock cycle, whether or not the
lanes advance in it, so the queue's write enables and clock gates hang on
registers only.

Free read slots come early enough. In every block input 0 touches a
different entry of each parity at each of its beats 0, 4, 8 and so on, so
by the time beat 4 *p* of the next block is in stage 6 each parity has had
at least *p* + 1 free slots, and pair *p* has been read by lane advance
*A* + 1 + 4 *p*. An empty beat only adds free slots, and a short block in
between restarts the count at the next block's first beat, which gives at
least as many slots in the same number of lane advances. The readout of a block
ends before lane advance *A* + 510, while the next full block cannot write
the same half before *A* + 515.

6.8 Readout queues and the output register
------------------------------------------

Each parity has a readout queue of 97 entries of two words (beam 0 and
beam 1), written in pair order and read in the same order. The output
register takes one word in each lane advance, from the two queues in turn,
so that word *w* of a block is (beam *w* mod 2, bin *w* div 2): bin
*w* div 2 has parity (*w* div 2) mod 2 and pair *w* div 4. An entry leaves
its queue when its beam 1 word is taken.

At the end of lane advance *A* + 5 + *w*, for *w* = 0 to 511, the output
register takes word *w* of the block read out from *A* and ``out_full``
is set, with the last-word flag on word 511. At the end of every other
lane advance ``out_full`` is cleared. ``inv_valid`` is high when
``out_full`` is set and the core is not in reset, ``inv_data`` and
``inv_last`` show the word and flag, and they are zero while ``inv_valid``
is low. A word leaves in each cycle with ``inv_valid`` and ``inv_ready``
high, which is exactly a lane advance with ``out_full`` set, so the output
moves only with an advance.

The output distance of five lane advances is the least that every offset
set allows. Pair 0 can be read no earlier than *A* + 1, because the block's
last two writes may still be in flight, and it reaches the queue after its
raw register (*A* + 2), staging register (*A* + 3) and queue write (the
cycle after), so the output register can take it at the end of *A* + 5.
For later pairs the slot bound of section 6.7 gives read at *A* + 1 + 4 *p*
at the latest and output at *A* + 5 + 4 *p* at the earliest, the same
margin.

The depth follows from the same timing. A parity reads at most one pair per
lane advance, from *A* + 1, and a pair is in its queue from the cycle
after the lane advance *r* + 2 until its beam 1 word is taken at the end
of *A* + 5 + 4 *p* + 2 *e* + 1. With a pair read in each of the first 128
lane advances (offsets (0, 64, 128, 192), or empty beats), the odd queue
holds at most 97 entries and the even queue 96. Both queues are built with
97 entries. Each queue is one FIFO across blocks and only a core reset
empties it. With full blocks back to back (*A'* = *A* + 512) the last pairs
of one block are still queued when the next block's first pairs arrive, and
the bound above still holds because the next readout reads no earlier than
*A'* + 1.

Each entry has its own clock gate, enabled from the registered write of
that entry, so an entry is clocked once per block. The entry gates hang
directly on the clock tree, like every other gate. A gate for the whole
queue above them would stop the 194 entry gates' clock in idle, but it
would put a second gate and leaf buffer level (about 0.8 ns at the slow
corner) below 12,400 registers, against 0.053 ns of insertion delay margin
in the first revision's tree. The entry gates' share of idle power is
measured instead (section 11.1).

6.9 Block period and throughput
-------------------------------

With every link ready, a block takes 512 lane advances and 512 cycles, and
the inverse link carries one word in each cycle of sustained traffic. The
slice therefore carries 31.25 Msps per input, which the framer sustains
because a block can start in the cycle that issues the previous block's
last beat (section 4.3). The words of block *n* follow those of block
*n* - 1 without a gap when the return link has none.

The table gives the resulting latencies in lane advances.

=============================================================  ============
From                                                           Lane advances
=============================================================  ============
Beat taken from the skid to its write                          8
Beat at position 511 leaving the skid to word 0 in the output  11
Word *w* in the output register to word *w* + 1                1
=============================================================  ============

7. Register file
================

The register map is in the interface specification. The clk-domain
register file executes a request in the cycle in which it sees the
synchronized request (section 9.3). A register written in cycle *c* shows
its new value from cycle *c* + 1. Status bits are sticky. A write of 1 to a
status bit clears it unless the same bit is set in the same cycle.

8. Throttle
===========

8.1 Provision in the base revision
----------------------------------

``spare_in[3:0]`` are not read in the base revision. ``spare_in[0]`` is
placed on the south edge nearest the advance decision, ``throttle_ok`` is a
named term of ``advance``, STATUS bit 3 is reserved at zero, and free sites
are left near the decision logic and the register file for the change that
adds the throttle.

The output moves only with an advance, so a cycle that the throttle removes
must not offer a word either. ``inv_valid`` is formed as

``inv_valid = out_full & throttle_ok & !core_rst``

and the throttle term joins it as it joins ``advance``.

8.2 Throttle in the ECO revision
--------------------------------

In the ECO revision ``spare_in[0]`` is the throttle input from the payload
power controller. It is sampled at the end of every cycle into
``throttle_in``. A second register, ``throttle_phase``, loads 0 at the end
of every cycle in which ``throttle_in`` is low and toggles at the end of
every cycle in which it is high. The throttle term is

``throttle_ok = !throttle_in | throttle_phase``

If ``spare_in[0]`` is sampled high at the end of cycle *c*, cycle *c* + 1 is
the first removed cycle, *c* + 2 is allowed, *c* + 3 is removed, and so on
while the input stays high. The alternation counts clock cycles, not lane
advances: a cycle in which ``inv_ready`` holds the lanes still counts, and
block boundaries do not change it. When the input falls, ``throttle_in``
falls one cycle later and every cycle is allowed again. When it rises
again, the first cycle with ``throttle_in`` high is removed again. In a
removed cycle ``advance`` and ``inv_valid`` are low, so the lanes, the
framer's block reads and the output all hold, exactly as in a cycle in
which ``inv_ready`` holds them, and no word is taken.

STATUS bit 3 (THROTTLE) is set at the end of every cycle in which
``throttle_in`` is high, and it is sticky. A write of 1 clears it unless it
is set in the same cycle (section 7), so a clear while the throttle is high
leaves it set, and a clear in the cycle after ``throttle_in`` falls clears
it.

A core reset clears ``throttle_in``, ``throttle_phase`` and THROTTLE. A
register port reset changes none of them. While the throttle is high the
slice carries half the block rate, so uplinks above 15.6 Msps per input
overrun (section 4.4).

8.3 The change on the routed database
-------------------------------------

The ECO revision is the base's final database changed by
``eco/throttle_eco.py`` (OpenDB) and routed by ``eco/throttle_route.tcl``;
``eco/throttle.patch`` is the same change in the RTL, which the
equivalence check compares with the changed netlist. Macros, the power
grid, the pins and the clock tree's buffers stay as they are.

- Every object is found by query and checked by its function before any
  edit: the advance decision is the NOR2 that takes ``inv_ready`` through
  buffers only, and its truth table over ``inv_ready`` and ``out_full``
  must be ``!(inv_ready | !out_full)``; ``inv_valid``'s NOR2 and its
  core reset input, the status group's clock gate and leaf, the register
  port's write strobe, read select and ``core_word[3]`` likewise. A query
  that finds no cell or more than one stops the script.
- ``spare_in[0]`` gets a ``buf_8`` at its pin on the south edge and
  repeaters about every 480 um (one span at most 800 um) to the throttle
  registers beside the ungated clock leaf nearest the decision; the last
  repeater stands beside the registers' input, so that no long wire ends
  in a small gate.
- ``throttle_in`` and ``throttle_phase`` are scan flops on that existing
  leaf, each stitched into the chain of a flop of the same leaf, after
  it. STATUS bit 3 is a flop on the status group's leaf, whose gate
  enable takes ``throttle_in`` as well, stitched after ``status_overrun``.
- The decision NOR2 is replaced by ``o21ai_4`` cells that give
  ``!((inv_ready | !out_full) & throttle_ok)``, one for each of its former
  loads, so that ``inv_ready`` still passes one gate to each endpoint
  group (review finding R2). ``inv_valid``'s NOR takes the throttle stop
  on its reset input through an ``or2_4``, so the path from ``out_full``
  keeps its cells (review finding R4).
- New cells are legalized alone, with every other cell locked; the touched
  nets are routed incrementally on met1 to met4, and timing is repaired by
  sizing where a throttle path misses (buffering would rebuild trees on
  the base's nets). Antennas go to the flow's diode step, fill and the GDS
  to the flow's finish and stream stages.

The sign-off configuration ``signoff/osc_slice_eco.toml`` names the base's
final database under ``[frozen]`` and keeps from it the ports, the pins and
their order, the outline, every base cell in its place, the clock tree's
cells, places and sinks, and the power grid's met5 straps and via4 cuts.
Its exceptions are only what the ECO changes by design: the replaced
decision cell and the three new registers, which join existing clock gate
leaves as new sinks. It bounds cells added plus cells moved at 200.

9. Register port
================

9.1 Port protocol
-----------------

The requester raises ``reg_req`` with ``reg_we``, ``reg_addr`` and
``reg_wdata`` and holds them stable until ``reg_ack`` rises. It then lowers
``reg_req``, and ``reg_ack`` falls. ``reg_rdata`` carries the read word
while ``reg_ack`` is high, and is zero otherwise. A write returns zero.

9.2 Front end
-------------

The front end in the clk_reg domain has three states. In IDLE, at the end
of a cycle with ``reg_req`` high, ``reg_ack`` low, the synchronized core
acknowledge low and the synchronized core reset inactive, it captures the
request, raises its request to the core and goes to REQ. In REQ it waits
for the synchronized acknowledge (section 9.4). When it takes it, it
copies the core's returned word into its own hold register, raises
``reg_ack``, lowers its request to the core and goes to ACK. In ACK, at the
end of a cycle with ``reg_req`` low, it lowers ``reg_ack`` and returns to
IDLE.

The synchronized core acknowledge and the synchronized core reset are two
flip-flop stages in clk_reg. The core reset is taken from the ``rst_n``
pin, and its synchronizer shows a reset while the clk_reg domain is in
reset. The clk_reg reset clears both synchronizers, so after a register
port reset a request is captured at the end of cycle *e+4* at the
earliest.

9.3 Core side
-------------

The core side synchronizes the front end's request through two stages in
clk. In a cycle in which the synchronized request is high, the core's
acknowledge is low and the core is not in reset, the access is executed:
a write updates its register at the end of the cycle, a read loads the
returned-word register, and the acknowledge rises at the end of the cycle.
When the synchronized request is low and the acknowledge is high, the
acknowledge falls at the end of the cycle. The returned-word register is
not cleared by any reset, so it is stable while the front end copies it.
The core reset clears the request synchronizer, so a request held through
a core reset is executed in cycle *d+4* at the earliest.

A WDATA write with the weight address valid writes the addressed bank
through port 0 in the cycle in which it executes, and the address then
increments modulo 2048. If the lane's stage 1 holds a beat with the same
bank address in that cycle, the lane's read of that bank is not issued,
and if the lanes advance, the written word is passed to the lane through
the bank's capture register. A lane therefore uses the new word whenever
it leaves stage 1 in the cycle of the write or later. A WDATA write with
the weight address not valid is acknowledged and writes nothing.

9.4 Core reset during a transfer
--------------------------------

The front end remembers, for the transfer in progress, whether it has seen
the synchronized core reset active (reset seen) and whether it has since
seen the synchronized acknowledge low (acknowledge low seen). It takes the
acknowledge only when the synchronized core reset is inactive and either
no reset was seen or an acknowledge low was seen after it. An acknowledge
that was raised before a core reset and reaches the front end after the
reset was seen is thus ignored, and the request, still held, is executed
again once the core is out of reset. A request that was acknowledged
before the front end saw the reset completes normally with the word
returned before the reset.

A request in flight at a core reset is executed once after the reset,
unless its acknowledge reached the front end first. Registers written
before the reset hold their reset values afterwards, and the weight
address must be written again. A weight data write that is executed again
after a core reset finds the weight address not valid and changes no
weight.

10. Floorplan
=============

10.1 Outline
------------

The outline is a rectangle of aspect 1.2:1 (width to height) at 46%
starting utilization, counting cells, taps and macros over the core. The
six 512-word macros measure 683.1 x 416.54 um and the four 256-word macros
479.78 x 397.5 um, 2.470 mm\ :sup:`2` together. The die size is derived in
the flow from the synthesized cell area, and the outline joins the limits
at RTL freeze.

The first synthesis of revision 2 (commit fb2e909) gave 66,638 cells,
16,901 of them registers, of which 12,416 hold the readout queues, and the
frozen RTL (commit 95e1447) gives 66,656. After the scan swap the cells take 0.698 mm\ :sup:`2`, and about
60,000 tap cells at a 14 um pitch take 0.075 mm\ :sup:`2`. At 46% the core
is therefore 7.06 mm\ :sup:`2`, 2909.0 x 2426.2 um, and the die adds a
10 um margin on each side (2929.3 x 2448.0 um). The first revision's core
was 6.20 mm\ :sup:`2`. Placement, the clock tree and timing repair add
buffers, and a final utilization under about 68% is needed for the signal
layers met1 to met4 to route.

10.2 Macro placement
--------------------

The macros block met1 to met4 over their whole area, so every signal runs
in the channels between them. They are placed from the data flow:

==============  ===========================================================
Region          Contents
==============  ===========================================================
North-west      framer buffers, input capture between them and the west
                edge, forward send logic along the north edge
North centre    weight banks in a 2x2 group, port 1 facing south to the
                lanes, port 0 facing the register write path
Centre          lanes, swap and the advance decision
South-east      accumulator banks in a 2x2 group, accumulate logic in the
                channels beside their ports, the readout queues between
                the banks' port 1 and the east edge, the output register
                at the inverse link pins
South           register port, register file, spare input pins
==============  ===========================================================

No macro sits flush with the core edge, every macro keeps a channel on all
four sides, and channels where pins face are at least 60 um wide. A
channel is either wide enough for tapped rows (14 um or more) or kept free
of cells. The channel between the two accumulator rows is 230 um wide:
both rows face their port 0 into it, about 320 data pins, and the
accumulate registers that serve those pins sit there. At 65 um it
overflowed in global route.

10.3 Pins
---------

Pins are placed by script: uplink inputs on the west edge, forward links
on the north edge, the inverse link on the east edge, and the register
port, clocks, resets, test and spare pins on the south edge, each bus in
bit order over the region that uses it.

11. Clocking and power
======================

11.1 Clock tree and gating
--------------------------

The tree limits are 0.6 ns of skew and 3.5 ns of insertion delay at the
slow corner, with the macro clock pins counted as sinks. Every register
group has a clock gate (``sky130_fd_sc_hd__sdlclkp``) whose enable is
formed at the gate from ``advance`` and the stage's valid bit, or from the
group's own write enable outside the lanes, and whose test enable is
``test_mode``. Each gate drives at most one buffer level.

Each clock's tree is built and refined by script
(``flow/clock_leaves.py``, ``flow/cts.tcl``, ``flow/balance.tcl``,
``flow/closure.tcl``, ``flow/recover.tcl``):

- A port cell at the clock pin on the south edge drives the root of the
  top tree: a clock inverter (``clkinv_16``) for ``clk`` and a buffer
  (``clkbuf_16``) for ``clk_reg``. For the same load the inverter takes
  one stage less than the buffer. A trunk longer than 2.5 mm would get
  repeaters.
- Taps. Every clock gate is a tap; a gate whose registers spread wide is
  copied, so that each copy drives at most three leaf buffers within
  200 um (with four in 300 um, ``sdlclkp_4`` exceeded the slew limit at
  the slow corner). Each leaf buffer (``clkbuf_16`` for more than six
  registers, ``clkbuf_4`` otherwise) stands 0.7 of the way from its
  registers' centroid to its gate, so that most of the wire hangs on the
  leaf buffer. At the slow corner ``sdlclkp_4`` loses about 3.3 ns per pF
  of load and ``clkbuf_16`` about 1.1 ns. Each group of ungated registers
  hangs on a stand-in buffer, and each SRAM clock pin on a stand-in and a
  leaf buffer just outside the macro edge. Below every tap there is
  exactly one leaf buffer level. Where a copied gate's enable is formed
  by one cell that drives only that gate, each copy gets its own copy of
  that cell beside it, so that the enable of a lane gate, which ends in
  ``advance``, does not run through buffers to copies spread over the
  lane (1.7 ns of buffers after the last gate in run 32).
- The top tree, of clock inverters (``clkinv_16``), cut by geometry rather
  than by count: each level halves its region at the middle of its taps'
  extent along the longer side, three times for ``clk`` and twice for
  ``clk_reg``, and a last region gets one inverter for each group of at
  most five taps. Every tap of ``clk`` is five inverters below the port
  inverter, every tap of ``clk_reg`` four below the port buffer. Each
  cell stands at the middle of its taps' extent, which keeps the longest
  reach of each level short; at the centroid, the 417 readout queue taps
  of revision 2 pulled the tree south-east, and the framer and weight
  taps came 1.1 ns later than the rest (run 32). A cell that would fall
  on a macro stands just outside its edge.
- Copies. A ``clkinv_16`` exceeds the slew limit at the slow corner with
  about 0.45 pF of load, which eight inverter inputs or two branches a
  millimetre apart reach. A tree cell is therefore copied on its own input
  net: a cell between inner levels whose net spans more than 900 um
  (half-perimeter) gets a copy for each cluster of loads within 200 um,
  beside the original, and a cell with more than four tree cells as loads
  gets a copy for each part of at most four, at the part's centroid. The
  count of inverters to a tap does not change.
- Balancing. Taps whose registers see the clock early get delay cells
  (``clkbuf_2``) ahead of them, a cell for each 0.25 ns by which their
  registers' mean arrival trails the latest tap of their tree. The clock
  stage balances on the placement estimate for its own timing repair.
  The global-route stage takes those cells out and balances afresh on the
  global routes, which see the detours of the tree's nets round the
  macros, in rounds that route the changed nets before judging again.
  On the routed database, each closure pass takes out the delay cell
  ahead of a tap whose registers see the clock after both 3.45 ns
  (derated) and the latest tap without a delay cell, where the setup
  slack at those registers, and at the tap's own enable when the tap is a
  clock gate, covers the cell's delay.
- Closure edits on the tree. A clock driver over the slow corner's slew
  limit with no larger master gets a copy beside it on its own input net
  that takes half its loads, and a pass that makes such a copy judges no
  tap, since the new nets have no parasitics until they are routed. In
  the first two closure passes, a clock gate whose enable has less than
  0.2 ns of setup slack gets up to two delay cells ahead of its clock pin,
  where its registers then see the clock at most 0.05 ns after the latest
  tap without a delay cell and the paths that they launch keep their
  margin. The enables formed from ``inv_ready`` end at such gates, and the
  slack is kept for the throttle ECO (section 8.2), which adds a gate to
  the decision.
- Power recovery. The top trees are built of ``clkinv_16`` at every level,
  and most lower cells drive a few taps over short wires. After the
  closure stage each top-tree inverter other than the port cells takes the
  smallest of ``clkinv_4`` and ``clkinv_8`` under which every pin that it
  drives stays within 0.22 ns at the slow corner (about 0.13 ns at the
  typical corner, under the closure stage's 0.14 ns), the lowest level
  first, so that each level is judged on the loads that the level below
  leaves (``flow/recover.tcl``). The resized cells stay where they stood,
  their nets are routed again, and a fourth closure pass with the third
  pass's settings mends hold and setup on the new routes.
- Slew ECO. The closure passes size cells for setup after their slew
  step and judge a size by setup alone, so a larger load can leave its
  driver over the 0.5 ns slew limit. Before the finish stage, the driver
  of each signal net with a pin over the limit at the slow corner takes
  the larger master of its family that clears it without lowering the
  worst setup slack, and its nets are routed again (``flow/settle.tcl``);
  the stage fails if a violation is left. Clock cells are left alone.

The clock nets are routed on met3 and met4. The incremental routes of the
global-route stage (tap balancing, repair and, above all, antenna repair)
and of the closure passes do not keep that layer range and take some
top-tree nets down to met1 and met2, which have about five times the
resistance per micron. The global-route stage therefore ends with a step
(``flow/reroute.py`` in its guides mode) that gives every top-tree net
with more than 200 um of guides on met1 and met2 new guides on met3 and
met4, found by a path search over the global-route grid round the macros,
before detailed routing. After the first and after the second closure
pass the same script does this for the routed top-tree nets with more than
200 um of wire on met1 and met2, and the detailed router routes them
again. Signal nets whose far pins exceed 0.475 ns at the slow corner and
trail their driver's slew by more than 0.15 ns, or exceed the 0.5 ns limit
itself, are treated alike, and one
whose route is longer than 1,200 um gets a repeater halfway along it. A
net whose driver is overloaded is left alone, since met3 and met4 carry
more capacitance per micron than met1. The antennas of the new routes are
mended by diodes beside the pins, and the nets are routed again on the
same guides. The step runs after the first pass too, because that pass's
incremental route took some nets a long way round (0.6 to 0.9 pF behind a
``buf_16``), and the second pass then buffered them instead of routing them
again (run 29).

With every input idle the pipeline empties and every gated branch stops.
Idle power must stay at or below 15% of the sustained-workload power,
counting standard cells and the clock tree and excluding the macros.
What remains in idle is mostly the running part of the tree. With every
top-tree cell a ``clkinv_16``, idle power was 15.89% of the sustained
figure (run 36), and 7.2 of its 12.9 mW were in the 274 top-tree
inverters, 3.2 mW in the balancing delay cells and 1.1 mW in the clock
gates' own clock pins. The power recovery above takes the inverters where
their loads allow. In run 37 it sized 161 of the 271 top-tree inverters
down to ``clkinv_4`` and 49 to ``clkinv_8``, and idle power came to
14.04%.

11.2 The advance trunk
----------------------

In revision 2 a word is offered in every cycle of sustained traffic, so
``inv_ready`` low holds the lanes in the same cycle. ``advance`` therefore
reaches every lane clock gate, the chip selects of all ten macros, the
return skid, the framer and the output register in the cycle in which
``inv_ready`` arrives. The table gives the budget of this path at the slow
corner.

========================================================  =======
Item                                                      ns
========================================================  =======
Period                                                    12.000
``inv_ready`` input delay                                 5.400
Setup uncertainty                                         0.360
SRAM chip select setup (0.103 typical, derated)           0.115
Left for decision logic, wire and fan-out, before OCV     6.125
========================================================  =======

The clock gates are the tighter endpoints. A gate's enable setup is about
0.46 ns at the slow corner, and its clock arrives earlier than its
registers' by the leaf buffer below it, so a gate leaves about 5.3 ns for
the same path. The farthest loads, the framer buffers' selects and the
framer's beat gate, lie about 3 mm of Manhattan distance from the
``inv_ready`` pin on the east edge.

Every term of ``advance`` other than ``inv_ready`` is a register
(``out_full``, and the throttle phase in the ECO revision), so the
registered part of the decision is settled early in the cycle and only
``inv_ready`` is late. Synthesis gives the decision as one gate,
``!advance = !(inv_ready | !out_full)``, and each clock gate's enable as one
more gate that combines it with the stage's valid bit next to the gate.

``flow/advance_trunk.tcl`` builds the fan-out between global placement and
the placement stage's repairs (``ADVANCE_TRUNK=1``, the default). It:

* traces the cone from the ``inv_ready`` pin to registers, clock gates
  and macro pins, and removes the buffers that timing-driven global
  placement put inside it;
* takes as the decision the cone net that reaches the most endpoints among
  the nets whose driver also reads state, and moves its cell, and the cone
  cells that feed only it, to the ``inv_ready`` pin's position brought into
  the box of the decision's endpoint pins, or to the nearest free site
  outside a macro and its halo. That point lies inside the box spanned by
  the pin and any one endpoint, so every path from the pin through the
  decision to an endpoint is as short, in Manhattan distance, as the
  direct one; at the endpoints' median the endpoints near the pin would
  reach it the long way round, through the middle of the die;
* moves every other cone cell that lies 200 um or more off the shortest
  paths from its cone input to its endpoints to the nearest point on them,
  in topological order from the pin. A cell that combines the decision
  with other state and feeds endpoints on several sides is otherwise left
  by global placement among most of its loads, and the paths to the others
  run out to it and back;
* gives each cone net with a sink group more than ``TRUNK_DRIVE`` (400 um)
  from its driver a ``TRUNK_BUFFER`` (buf_16) beside the driving cell, and
  a chain of them at equal steps of at most ``TRUNK_SEGMENT`` (1.2 mm) along
  an L-shaped path, none on a macro. Each far group, the framer's among
  them, thus has its own branch from the decision and is not loaded by the
  lane branches. Left to timing repair, a net of 850 um from an
  ``a21oi_4`` to a chip select got seven small wire buffers that took
  1.65 ns (run 27).

Nothing in the trunk is dont_touch: OpenROAD's repairs stop with ODB-0372
or RSZ-3006 at a dont_touch net or buffer, and ``global_connect`` skips a
dont_touch cell. Every stage report counts the trunk cells that remain
(``advance_trunk_cells``) and lists the worst slack from ``inv_ready`` to
each unit's endpoints. The placed trial of the whole cone is judged from
that list at placement and global route, and a run goes on to detailed
routing only when every unit meets the slow corner there. The script
writes ``reports/advance_trunk.txt`` and stops with an error when it finds
no cone, no decision or no free site; the flow's CI runs it on the
globally placed design and on a port without a cone (``spare_in[0]``),
which must fail.

11.3 Power grid
---------------

The grid uses met1 rails, met4 straps and met5 straps. Met5 is the chip's
power layer. Its straps cross the macros, join their rings and are the
block's supply pins. The static drop is fed at the ends of the met5 straps
on the block edges. The limit is 3% of 1.60 V (48 mV) per rail at the slow
corner, with each SRAM counted at 6 mW.

12. Scan
========

Full scan uses muxed-D flip-flops, one chain set per clock domain: chains
0 to 6 in clk and chain 7 in clk_reg, so no chain crosses domains. No chain
ends on the first stage of a synchronizer. Chains are stitched by
placement in an OpenDB script, and a scan shift simulation flushes every
chain.
