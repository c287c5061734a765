.. ===========================================================================
.. 38_framer_bound.rst
.. Run 38: the framer bound and the SRAM hold derate, from an empty folder
.. ===========================================================================

==================================================
Run 38: framer bound and SRAM hold derate
==================================================

1. Cause
========

Block *k* of each input carries samples 192 *k* to 192 *k* + 255, so the
first 64 samples of block *k* + 1 are the last 64 of block *k*. The framer
took the oldest unread sample as 192 *k* + 2 *p*\ :sub:`n` with no upper
bound; once block *k* had issued more than 96 pairs of an input, the
overrun test admitted samples that took the ring positions of block
*k* + 1's first samples. The bench case ``overwrite`` (3 samples in 8
cycles on every input, 340 forward hold cycles) shows it on the framer of
commit b04a0c1, with the bench's framing check::

    BENCH FAIL overwrite: framing: block 9 beat 1 (input 1, pair 0) in clk
    cycle 65148 carries samples 1984 and 1729 of input 1 (675711c1
    07077fff), not 1728 and 1729

The model had the same rule, so the comparison with the model alone could
not show it. The run-37 vectors of the ``overrun`` case carried such blocks
too (base: block 5, input 2, pair 0 carries samples 1395 and 1397, not 960
and 961).

Commit 3fb894a bounds the oldest unread sample at 192 (*k* + 1) in the RTL
(``read_pairs`` held at 96) and the model (plan 4.3), and gives the SRAMs
the early cell_check derate of 0.90 that their typical-only view calls for.

2. How the run was made
=======================

``make finish THREADS=10`` in a clean checkout of commit 3fb894a, with an
empty build folder, started at 18:36. Later commits change the bench, the
model, documents, the sign-off configuration and ``eco/throttle_eco.py``,
none of which is an input of a base stage's key.

3. Base stages
==============

=============  ========  ========  ========  ========  ========  =====  =======
Stage          Time s    WNS ns    TNS ns    Hold ns   Overflow  DRC    Cells
=============  ========  ========  ========  ========  ========  =====  =======
synth          110                                                      66,703
global         518
place          137
cts            590       +0.078    0.000     +0.039
groute         1566      -0.307    -0.355    +0.039    0
route          7169      -0.058    -0.058    -0.046    0         0
closure_1      3188      -0.316    -0.761    -0.021              0
reroute_1      3862                                                0
closure_2      1907      -0.365    -0.652    +0.042              0
=============  ========  ========  ========  ========  ========  =====  =======

Setup at ss_100C_1v60, hold at ff_n40C_1v95, from each stage's report
(``build/osc_slice/reports/STAGE.txt``). The detailed route took two
hours: its first antenna repair left 274 violations (134 nets), and the
second detailed route after the diodes ran nine more iterations
(``logs/route.log``). After the first closure pass the worst setup path
runs from ``inv_ready`` through the advance decision ``_47353_`` to the
enable of ``u_accum.g_raw[1].u_raw_gate`` (-0.316 ns), whose clock arrives
0.81 ns before the mean register arrival (2.827 ns against 3.633 ns); the
later closure passes move such gates' clocks.

4. ECO script on the routed database
====================================

The throttle ECO script (``eco/throttle_eco.py``) was run on a copy of run
38's ``route.odb`` before the closure stage had finished, to find what the
new synthesis changed. It stopped at its first query::

    [ERROR] throttle ECO: strobe beside captured_wdata[0]: 3 candidates
    ['_46522_', '_00896_', '_23882_']

In this netlist the next state of each status bit is one ``a211oi``: the
write strobe and the data bit form its AND term (A1, A2), the core reset
is B1 and the hold term C1. The script took every other input of the cell
that reads the data bit as the strobe, which held only for the two-input
readers of earlier netlists. It now takes the data bit's partner in its
AND term (the input of the same letter) where the reader has more than one
other input. The script then passed every query: the advance decision is
``_47353_`` (``nor2_8``), 25 cells added, 1 removed, 0 moved, 42 nets
touched.

As a trial of the new ``[frozen]`` keeps, run 38's ``route.odb``, taken
through the finish step alone, stood in for the base's final database in
a scratch folder; the ECO steps (``make eco-route`` at four threads) ran
on it, and ``signoff run --only frozen`` on a copy of
``signoff/osc_slice_eco.toml`` that names the ECO's routed database before
its diode and finish steps::

    FAIL  frozen       7 of 9 items passed, 241 s
      fail placement: 21 changes: _50834_ (was 2162.92 674.56 R0, is
        2163.38 671.84 MX), _72366_ (was 1433.36 1354.56 R0, is 1433.36
        1349.12 R0), ... and 16 more
      fail listed: 1 frozen.except names that match no change: FILLER_*
      note: placement: frozen.except allows 1 changes
      note: clock_tree: frozen.except allows 3 changes

The clock tree keep and the met5 and via4 layers passed, with the three
new registers as the only tree changes. The trial base was not closed,
so the route step's timing repair ran (31 cells changed by sizing) and its
legalization moved 21 start cells, which the placement keep rejects; on a
closed base the repair runs only where a throttle path misses its margin
(run 37: none). The filler that the script takes out is not judged by the
placement keep, so ``FILLER_*`` left the except list. These figures are of
a trial on an unclosed database and stand for no revision.

5. SRAM hold derate and the sign-off command
============================================

Every hold check of both SRAM views is -0.056 ns (126 values each, the
kit's typical view and the flow's copies). On a test path from a
``dfxtp_1`` to ``csb0`` of the 1 kbyte SRAM at ff_n40C_1v95, OpenSTA gave::

    without the derate   -0.0560 library hold time    0.2434 slack
    -early 0.90          -0.0504 library hold time    0.2378 slack

so the derate makes each SRAM hold check 5.6 ps stricter. The sign-off
command's early run (``signoff run signoff/osc_slice.toml --early`` on the
placed database of a clean checkout) failed ``sdc``::

    fail derate/func: sky130_sram_2kbyte_1rw1r_32x512_8 -early -cell_check,
    sky130_sram_1kbyte_1rw1r_32x256_8 -early -cell_check: the derate
    helps, by 10%

An early factor below 1 helps only a positive check. The items are listed
in ``signoff/pending`` with a ``tool:`` reason (an ``early/`` row for the
early run), and ``make sram-hold-derate`` stands in; the early run then
ended SIGNOFF PARTIAL with ``sdc`` open, exit 0.

6. Second closure pass and stop
===============================

The second pass ended at -0.365 ns, on the same path. Its insertion step
took the delay cell ``clock_balance56098`` (0.186 ns) from ahead of
``u_accum.g_raw[1].u_raw_gate``'s clock pin, since the gate's registers
arrived at 3.720 ns, over the 3.643 ns of the latest tap without a delay
cell, and had 3.441 ns of setup slack (``reports/closure_2_edits.txt``)::

    insertion: u_accum.g_raw[1].u_raw_gate.u_cell at 3.720 ns loses
      clock_balance56098 (0.186 ns), setup slack 3.441 ns at its sinks
    gate skew: u_accum.g_raw[1].u_raw_gate.u_cell (enable slack -0.474 ns)
      gets 0 cells, 0.000 ns (registers latest 3.720 ns, launch slack
      3.618 ns; limit 3.643 ns)

The cell also delayed the gate's own enable check, so taking it out cost
the enable its delay. The gate skew step then read the registers' arrival
from before the trim and put nothing back. The path itself (second pass,
slow corner)::

    inv_ready (2929.0, 766.6) um      9.008   input, after 5.400 ns external delay
    4 wire buffers west               10.326
    _47353_ nor2_8 (1642.2, 1409.0)   10.700  the advance decision
    trunk and wire buffers to
      (1349.6, 807.8) and back east   12.404
    _96265_, _96266_ (1812 to 2122,   13.270
      631) um
    raw gate enable (near 2165, 520)  14.235  required 13.870, slack -0.365

The advance trunk had moved the decision from where global placement put
it, (2169.2, 679.3) um beside the accumulator, to the median of its 202
endpoints in the middle of the die, so the accumulator's gates, whose
clock comes about 0.9 ns ahead of their registers', reached the pin 760 um
away through a 1.3 mm detour. The third pass sizes drivers only and
places no delay cells ahead of gates, and the cone had 0.37 ns to find, so
the run was stopped at 01:37 on the 28th in the reroute step after the
second pass. Its databases stay in its build folder for trials; it has no
final database, and nothing of it is signed off.

Two changes come from it, both in run 39: the trunk places the decision at
the ``inv_ready`` pin's position brought into the box of its endpoints
(commit 0720eed; on run 38's global placement the worst ``inv_ready``
slack at placement, with ideal clocks, went from +0.524 to +2.013 ns at a
gate's enable and from +0.342 to +1.703 ns at a register), and the
insertion step keeps a delay cell ahead of a gate whose enable lacks the
slack for it (commit c216bfa; run again on run 38's first reroute at four
threads, the step kept the cell: ``u_accum.g_raw[1].u_raw_gate.u_cell at
3.720 ns kept, setup slack -0.315 ns at the tap and its sinks``).

A restart of ``make finish`` in this checkout ran the first closure pass
again, since the closure stage was one make target; it was stopped at
once, and its log replaced ``logs/closure_1.log`` (the pass's report and
edits list are intact). Since commit 8d881e6 each closure pass and reroute
step is a target with its own key.

7. Not run
==========

On run 38: the later closure passes, the recovery stage and finish; the
throttle ECO on a final database; both sign-off runs; the own scripts of
both revisions; the hand-off views; the record check's figures in
``runs/signoff.csv``. The sign-off command's early run was made again
with version 1.6d on run 38's global placement (28th): ``sdc`` failed
the two SRAM derate items in the same words, open under their ``tool:``
rows, and the run ended SIGNOFF PARTIAL.
