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

6. Not run
==========

At the time of this record the base flow had finished the reroute step
after the first closure pass (3862 s: 19 top-tree nets routed again, 2
repeaters and 46 diodes, no antenna violation left) and was in the second
closure pass. Not yet run on run 38: the later closure passes, the
recovery stage and finish; the throttle ECO on the final database; both
sign-off runs; the own scripts of both revisions; the hand-off views; the
record check's figures in ``runs/signoff.csv``.
