.. ===========================================================================
.. design_review.rst
.. Review findings of the slice plan and their cover
.. ===========================================================================

=======================
OSC slice design review
=======================

1. Findings
===========

The plan was reviewed by working concrete cases through it. Each finding
below gives the failing case, its severity, the fix in the specification
(``plan.rst``) and the bench run or flow run that covers it. Bench runs are
named as in ``design.json``, where each is a ``+test=`` plusarg.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Cover
   * - 1
     - The lanes hold in the cycle after a macro read (before a readout
       cycle or on an ``inv_ready`` drop) and the read data is lost when the
       model drives it unknown after the next edge.
     - high
     - Every read path has a capture register loaded at the edge after the
       read whatever ``advance`` is, with a select ahead of the consumer
       (plan 3, 6.3).
     - ``inv_stall`` (random drops next to reads, and in revision 2 lows
       while the readout queues fill and across block ends), ``weights``
       (writes while the lanes hold)
   * - 2
     - Offsets (0, 2, 0, 0) or (0, 64, 0, 64): one entry is updated two
       beats apart and a one-deep forward supplies another entry's sum.
     - high
     - Forwarding from both writes in flight, compares registered at read
       issue, newest match first, and no macro read for a matched entry
       (plan 6.6). The SRAM wrappers assert on a same-word read and write.
     - ``offsets_a``, with the wrapper assertion active in every run
   * - 3
     - The accumulate add does not fit the half cycle after the read data
       at the slow corner (5.20 ns needed, about 5.54 ns available, no
       room for skew).
     - high
     - The raw read data is registered (stage 7) and select, add and
       saturation get stage 8 whole (plan 6.3).
     - Placed timing of the stage 7 to stage 8 to port 0 paths at
       ss_100C_1v60, read from the worst-path report in ``runs/``
   * - 4
     - Framer readiness inside ``advance`` deadlocks the forward path
       after a long ``inv_ready`` low.
     - high
     - ``advance`` depends only on ``inv_ready`` and registered output
       state (in revision 2 ``out_full`` and the throttle term). An empty
       return skid gives an empty beat (plan 6.2).
     - ``inv_stall`` (4000-cycle low, engine holding ``fwd_tx_ready`` low,
       uplinks stopping after a block)
   * - 5
     - A two-entry forward queue with registered ready carries two beats
       in three cycles.
     - high
     - Four entries and an issue rule that counts the beat in flight
       (plan 4.3, 4.5).
     - ``workload`` and ``fwd_stall``: the model and the RTL agree cycle
       for cycle on the beat rate, and the queue bound follows from the
       issue rule
   * - 6
     - Each ring holds one block, and with no rule an overrun corrupts
       blocks silently.
     - high
     - Start, readiness, overrun and flush rules (plan 4.3, 4.4), sticky
       ``OVERRUN``, uplink rate limited to 192 samples per block period.
       The oldest unread sample stops at 192 (*k* + 1), so samples that
       block *k* + 1 repeats are never overwritten.
     - ``overrun`` (a late input, gaps, bursts and a long hold at
       31.25 Msps) and ``overwrite`` (one input ahead of the others after
       340 hold cycles, OVERRUN at F+5297), in the same bench run; the
       bench checks every forward beat against the uplink samples it
       drove, apart from the model
   * - 7
     - A core reset during a register transfer returns a cleared or
       changing word, or repeats the request with a cleared address.
     - high
     - Core reset synchronized into clk_reg, reset-seen and
       acknowledge-low-seen rules, returned word in a register that no
       reset clears (plan 9.4).
     - ``reset_core`` (reset in each clk cycle of a transfer),
       ``reset_reg``
   * - 8
     - A weight write meets a lane read of the same word.
     - medium
     - The write is performed, the lane's read of that bank is not issued
       and the lane takes the written word (plan 9.3). This replaces the
       deferred write of the first plan (finding 18).
     - ``weights`` (writes timed onto the word being read, with the lanes
       advancing and holding)
   * - 9
     - An engine pairs bins k and k+128 in one beat.
     - medium
     - The interface fixes the pairing and the interleave. A wrong input
       tag sets ``TAG`` (interface 1.3, plan 5).
     - ``tags``
   * - 10
     - Idle power fails when only lane stages are gated.
     - medium
     - Every register group has a clock gate on its own enable, and the
       top-tree inverters are sized down where their loads allow
       (plan 11.1).
     - Idle power run (``idle``) against the sustained workload on the
       routed design: 8.29% in run 31, 14.04% in run 37 and 13.53% in
       run 40 for revision 2 (``make idle-power``)
   * - 11
     - The advance path was budgeted at the SRAM select and misses the
       clock-gate enable, whose clock arrives early.
     - medium
     - Each gate drives one buffer level, the AND with the valid bit is
       formed at the gate, and every macro keeps a channel on all sides
       (plan 10.2, 11.1, 11.2).
     - Placed timing of ``advance`` to every gate and chip select, in
       ``runs/``: the paths from ``inv_ready`` to the framer's beat gate and
       buffer selects were the worst at sign-off (-0.101 ns, run 10) and
       meet after the closure stage (+0.154 ns in run 20, +0.076 ns in
       run 21 to the framer's beat gate, +0.197 ns in run 23 to the
       framer's ``reading`` register, +0.089 ns in run 25 to the framer's
       beat gate); the scripted trunk of plan 11.2 in run 26 gave +0.025 ns
       to the framer buffer's select after the first closure pass, against
       run 25's +0.087 ns, and that run was not kept; with a buffer beside
       every cone driver over 400 um (run 31, the final database) the
       sign-off gives +0.209 ns to the beat gate and +0.300 ns to the
       framer buffer's select, against +0.11 and +0.17 ns without the
       trunk after run 28's last closure pass
   * - 12
     - Feeding the IR analysis along every met5 strap hides the drop.
     - medium
     - Sources at the ends of the met5 straps on the block edges
       (plan 11.3).
     - Sign-off ``ir`` check with ``power.sources``: 0.51% in run 31
   * - 13
     - The 512-cycle block needs a fifth access per bank and cycle.
     - high
     - Superseded by finding 16 in revision 2. The first revision kept a
       fixed 576-cycle schedule. Revision 2 reads each full block in the
       next block's free read slots, so the banks need no fifth access
       (plan 6.7, 6.9).
     - ``workload`` prints ``FIGURE block_cycles 512``; the model's
       self-test derives the port counts
   * - 14
     - One input starts 1000 cycles late or pauses: every block is dropped
       for ever, although all inputs run.
     - high
     - On an overrun the block being read is completed and all four
       streams restart together from their next samples (plan 4.4).
     - ``overrun`` (late start and a long gap on one input)
   * - 15
     - A core reset in mid-block while the engine keeps returning the
       block joins old and new beats.
     - high
     - After a core reset return beats are discarded until one tagged
       input 0, bin 0; blocks start at that tag (plan 5).
     - ``tags`` (engine not reset)
   * - 16
     - The 512-cycle block could be reached with a 385-word reorder queue
       in flip-flops read in first-touch slots.
     - high
     - Adopted in revision 2: two readout queues of 97 word pairs in
       clock-gated flip-flops, filled in the free read slots with the
       accumulate reads' forwarding, and a fixed output distance of five
       lane advances (plan 6.7, 6.8).
     - ``workload`` (block_cycles 512), ``offsets_a``, ``offsets_b``;
       bench assertions on queue overflow and underflow; the model's
       self-test of the read slots over 3,000 random offset sets
   * - 17
     - A weight data write replayed after a core reset writes the reset
       address (word 0).
     - high
     - WADDR has a VALID bit that a core reset clears. A WDATA write
       without it writes nothing (interface 2).
     - ``reset_core`` (reset across a weight data write)
   * - 18
     - A deferred weight write waits for the whole of an ``inv_ready``
       stall and hangs the register port.
     - high
     - Weight writes are never deferred (finding 8).
     - ``weights`` (write while the lanes hold on the same word)
   * - 19
     - Asynchronous assertion of ``rst_n`` changes SRAM addresses and data
       inside their setup and hold window.
     - medium
     - The core reset is synchronized on both edges, so every SRAM input
       changes at a clock edge (plan 2.2).
     - ``reset_core``, ``reset_both``; the SDC times ``rst_n`` into its
       synchronizer only

2. Revision 2
=============

The change to a 512-cycle block was reviewed in the same way. Each finding
below was fixed in the specification before the RTL was changed.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Cover
   * - R1
     - The framer starts a block only in an idle cycle, so each block
       takes 513 cycles, and uplinks at exactly 31.25 Msps gain 0.375
       samples of backlog per block and overrun after about 330 blocks.
     - high
     - A block can start in the cycle that issues the previous block's
       beat 511 (plan 4.3).
     - ``workload`` at 31.25 Msps per input (no OVERRUN, block_cycles
       512); the model's self-test of the framer rules over 1,000 blocks,
       which fails with the idle-cycle rule
   * - R2
     - In revision 2 ``inv_ready`` low holds the lanes in the same cycle,
       so its cone takes in every lane clock gate, the weight selects and
       the return skid; run 31 had only +0.209 ns on the framer branch
       with 20 endpoints.
     - high
     - Every term of ``advance`` but ``inv_ready`` is registered, the raw
       ``inv_ready`` runs on its own placed, repeated spine to a final
       gate at each endpoint group, and the framer branch is kept apart
       from the lane branches (plan 6.2, 11.2). A placed trial of the
       whole cone meets the slow corner before detailed routing.
     - Placed, global-route and sign-off timing from ``inv_ready`` to
       every endpoint of its cone, by unit, in ``runs/32_revision2.rst``:
       after run 32's clock stage the lane, accumulator and readout gates
       were up to 0.7 ns short; with a copy of each gate's enable cell
       beside each gate copy and the read slot out of the cone, every unit
       meets the slow corner at run 33's global route (closest -0.001 ns).
       Sign-off: run 34 missed by 0.038 ns at an accumulator map gate;
       run 35, whose closure puts delay cells ahead of the cone's gates
       with short enables, meets it with +0.100 ns (``runs/34_signoff.rst``),
       at the cost of the clock skew target (listed in the pending list);
       the throttle ECO on run 35, whose ``o21ai_4`` decision cells keep
       ``inv_ready`` at one gate, finishes at +0.069 ns (sign-off
       +0.065 ns, ``runs/34_signoff.rst``, section 6). With the framer
       bound, run 40 places every cone cell on the shortest paths from
       its cone input to its endpoints and signs off at +0.108 ns (base)
       and +0.097 ns (ECO) at the slow corner, with the clock skew target
       met (``runs/40_cone_paths.rst``)
   * - R3
     - A block cut short after a full one is followed at once by another
       block, which under the first revision's rule takes the half still
       being read out and corrupts about 220 of its 512 words.
     - medium
     - A short block is not read out and leaves its half to the next
       block (plan 6.6).
     - A short block right after a full one at offsets (0, 64, 128, 192);
       bench assertion that a half's last readout read precedes its next
       write
   * - R4
     - With the ECO throttle, a word offered in a cycle without an advance
       is sent twice or leaves faster than the lanes, and a readout queue
       runs dry.
     - medium
     - The output moves only with an advance, and ``inv_valid`` takes the
       throttle term as ``advance`` does (plan 6.8, 8).
     - ECO revision's bench runs with the throttle toggling every cycle
       and every few cycles at spread and close offsets
   * - R5
     - An engine that pairs bins k and k+128 with correct input tags
       leaves TAG clear, the lanes address by tag, blocks touch only part
       of each bank, and the readout falls behind its free slots.
     - medium
     - The bin tag is checked against the position as well, and the lanes
       address from the position (plan 5, 6.3).
     - ``tags`` with such an engine at close offsets, checking TAG and the
       following blocks' output

The detailed specification of revision 2 was then worked through again,
cycle by cycle, by a reviewer with no part in it. Its findings follow.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Cover
   * - R6
     - With ``out_full`` set and ``inv_ready`` low, ``advance`` must be low
       at every lane clock gate, macro select and the return skid in the
       same cycle, but the plan's section on the trunk still described the
       first revision's cone of 20 endpoints.
     - high
     - Plan 11.2 rewritten for the revision 2 cone, with its budget at the
       clock gates and the placed trial before detailed routing.
     - Stage reports list the slack from ``inv_ready`` to every unit's
       endpoints; the run records give them by region
   * - R7
     - The interface and integration notes still gave 27.78 Msps and eight
       forward beats in nine cycles, so a partner built from them would
       never run at 31.25 Msps.
     - medium
     - Both give 192 samples per 512 cycles and one forward beat per cycle
       (interface 1.2, integration 3).
     - ``workload`` at 31.25 Msps per input
   * - R8
     - At exactly 31.25 Msps every hold cycle costs one block-read slot for
       good; one ``inv_ready`` low per block sets OVERRUN in about block
       336, and no document says so.
     - medium
     - The interface and integration notes give the hold allowance (about
       335 cycles in all at that rate) and its consequence.
     - ``inv_stall`` and ``overrun`` against the model
   * - R9
     - Read literally, "the map is cleared when its first beat leaves
       stage 6" lets beat 0 of a half's second block see the old map and add
       the older block's sum.
     - low
     - The beat at position 0 sees an empty map (plan 6.6).
     - Every run with two or more full blocks in one half, with non-zero
       data
   * - R10
     - "Pairs issued so far" in the overrun rule leaves open whether the
       current cycle's issue counts; counting it lets a sample be written
       over the word being read in the same cycle.
     - low
     - Pairs issued before the cycle (plan 4.3).
     - ``overrun``, with the SRAM wrapper assertion active
   * - R11
     - With full blocks back to back the queues still hold the last pairs
       of one block when the next block's first pairs arrive, so a design
       that clears its queue pointers at a readout start loses words 508
       to 511.
     - low
     - Each queue is one FIFO across blocks, emptied only by a core reset
       (plan 6.8).
     - ``workload`` (back-to-back blocks); bench assertions on queue
       underflow
   * - R12
     - A core reset while a block's words are leaving cuts the block, and
       the engine never sees its ``inv_last``; no port rule said so.
     - low
     - Interface 3 and the integration notes state it.
     - ``reset_core`` during a readout
   * - R13
     - The outline figures of plan 10.1 came from the first revision's
       netlist; with the queues the 6.20 mm2 core would start at 53%.
     - low
     - Plan 10.1 gives the core from the first synthesis of revision 2.
     - CI floorplan check of utilization
