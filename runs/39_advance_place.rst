.. ===========================================================================
.. 39_advance_place.rst
.. Run 39: the advance decision beside its port, sizing-only global repair
.. ===========================================================================

=====================================================
Run 39: advance decision beside its port
=====================================================

1. Cause and changes
====================

Run 38 missed setup by 0.365 ns after its second closure pass, on the
enables that ``inv_ready`` forms for the accumulator's clock gates
(``runs/38_framer_bound.rst``, section 6). The advance trunk had moved
the decision ``_47353_`` to the median of its 202 endpoints, (1644.1,
1401.3) um, 1.3 mm from the pin on the east edge, and the accumulator's
gates beside the pin were reached through it. Run 39 carries three
changes to the flow on the same RTL and constraints (commit 3fb894a):

* The trunk places the decision at the pin's position brought into the
  box of its endpoints (commit 0720eed), which lies on a shortest path
  from the pin to every endpoint: (2687.2, 766.7) um, 242 um from the pin.
* The closure passes keep a delay cell ahead of a clock gate whose own
  enable lacks the slack for it (commit c216bfa).
* The global-route stage repairs setup by sizing and pin swaps only
  (commit 6e6e080, section 3).

Commit 8d881e6 gives each closure pass and reroute step its own make
target and key, so that a stopped run resumes at the step it had not
finished.

The worst ``inv_ready`` slack on run 38's global placement, taken through
the trunk and placement stages at ten threads and timed with placement
parasitics and ideal clocks at ss_100C_1v60:

===========================  ===============  ===============
Endpoint                     Median (run 38)  Beside the pin
===========================  ===============  ===============
Clock gate enable            +0.524 ns        +2.013 ns
Register or macro pin        +0.342 ns        +1.703 ns
===========================  ===============  ===============

2. How the run was made
=======================

Run 39 reuses run 38's synthesis, scan, floorplan and global placement
(``make`` found their keys unchanged and copied databases up to date) and
runs every later stage with ``make finish THREADS=10`` in a clean checkout
of the commits named above.

3. Global-route stage
=====================

The first global route of run 39 ended at -0.587 ns (TNS -21.317 ns, 67
endpoints), from -0.437 ns (TNS -0.509 ns) before its timing repair. The
repair had put four rebuffers (``rebuffer56747``, ``56750``, ``56751`` and
``56754``) on the core reset's buffer tree between ``_47344_`` and the
framer's output logic, so the path from ``u_core_reset.second_stage`` to
``fwd_tx_data[63]`` passed ten buffers (2.96 ns) in that tree, where run
38's had six. The incremental global route gives a new buffer's nets no route while
the repair runs (GRT-0304, EST-0026 in the log), so the repair judged the
rebuffered path without its new wires. The detailed route was stopped
after 15 minutes, and the stage was run again with setup repair by sizing
and pin swaps only:

=====================  ====================  ====================  =========
Figure                 Run 38                Run 39, first         Run 39
=====================  ====================  ====================  =========
Setup before repair    -0.446 ns             -0.437 ns             -0.437 ns
Setup after repair     -0.307 ns             -0.587 ns             -0.029 ns
TNS after repair       -0.355 ns             -21.317 ns            -0.029 ns
Hold                   +0.039 ns             +0.007 ns             +0.037 ns
Overflow               0                     0                     0
=====================  ====================  ====================  =========

The worst path is now ``fwd_rx_bin[7]`` to the enable of a forward
receiver entry gate (-0.029 ns). The core reset to ``fwd_tx_data[63]``
has +0.023 ns, and the worst ``inv_ready`` path +0.043 ns.

4. Base stages
==============

=============  ========  ========  ========  ========  ========  =====  =======
Stage          Time s    WNS ns    TNS ns    Hold ns   Overflow  DRC    Cells
=============  ========  ========  ========  ========  ========  =====  =======
trunk, place   145       +0.252    0.000     +0.056
cts            534       +0.078    0.000     +0.039
groute         1248      -0.029    -0.029    +0.037    0
route          5639      +0.220    0.000     -0.097              0
closure_1      2625      -0.305    -1.942    -0.007              0
reroute_1      3018                                                0
=============  ========  ========  ========  ========  ========  =====  =======

Setup at ss_100C_1v60 and hold at ff_n40C_1v95 from each stage's report.
The detailed route left one antenna violation (``net47091``), which the
first closure pass mends, and its hold misses (-0.097 ns) lie between
readout queue registers, which the closure passes' hold step serves. Run
38's detailed route ended at -0.058 ns setup.

5. First closure pass
=====================

The detailed route's own report times the global-route estimate, and the
first closure pass, on extracted parasitics, ended at -0.305 ns (TNS
-1.942 ns), again on the ``inv_ready`` cone. The stage reports give the
cone's worst slack by unit:

==================  ==========  ============  =============
Unit                Endpoints   Global route  Closure pass 1
==================  ==========  ============  =============
``g_lane[0]``       94          +0.097        -0.122
``g_lane[1]``       95          +0.272        +0.238
``u_accum``         53          +0.043        -0.305
``u_framer``        4           +0.266        +0.086
``u_readout``       5           +0.067        -0.250
``u_swap``          7           +1.457        +1.333
==================  ==========  ============  =============

The worst path reaches ``u_accum.u_readout_gate`` at (1809.6, 603.8) um
from the decision at (2679.5, 767.0) um through ``_72366_`` and
``_96152_`` at (1433, 1352) um, where global placement had left them
among the lanes' loads::

    _47353_ nor2_8 (2679.5, 767.0)        9.651
    trunk west to (1941.2, 764.3)         10.651
    wire buffers north to (1627.0, 1273.0) 12.159
    _72366_, _96152_ (1433, 1352)         12.610
    trunk and wire buffers back south     13.933
    u_readout_gate enable (1817.0, 601.1) 14.122  required 13.817

The decision beside the pin serves only the first cell of the cone. The
cells after it that combine the decision with other state still take
every path to their far endpoints out and back. The first pass made no
insertion or gate-skew edits, since it split two clock drivers and so
judged no tap. This led to run 40 (``runs/40_cone_paths.rst``). Run 39
went on into its second closure pass, at low priority beside run 40.

6. Trial of the ECO revision's frozen keeps
==========================================

The throttle ECO ran in a scratch folder at four threads on run 39's
detailed route (``route.odb`` through the finish step, not closed), with
the ECO files of commit e429dbf, which equal those of d1d8f91. The script
added 23 cells and removed 1 (``_47353_``, the advance decision that the
except list names). The route step was stopped after its first route and
extraction, before its timing report, when run 40 started; its first
route's database (``eco_route.odb``) then stood in for ``eco_routed.odb``,
so the step's timing repair, which runs only where a throttle path misses
its margin, was not exercised. The diode step (1 diode, 0 antenna
violations left, 1389 s) and the finish step (254 s) made the ECO's
``final.odb``.

``signoff run signoff/osc_slice_eco.toml --only frozen`` against the
base's ``final.odb`` of the same folder (276 s)::

    PASS  frozen       9 of 9 items passed, 276 s
            pass placement: 0 changes
            pass clock_tree: 0 changes
            pass layer/met5: 0 changes
            pass layer/via4: 0 changes
            pass listed: 0 frozen.except names that match no change
            note: placement: frozen.except allows 1 changes
            note: clock_tree: frozen.except allows 3 changes
    figures: cells_added=23 cells_removed=1 cells_resized=0 cells_moved=0 nets_rerouted=64

Ports, pins, pin order and outline passed as well. The filler that the
script takes out and the finish step puts back is not counted. On a base
whose throttle paths miss their margin the repair would resize and
legalize cells, which the placement keep would fail (run 38's trial,
``runs/38_framer_bound.rst``, section 4).

7. Not run
==========

At the time of this record run 39 was in its second closure pass; it was
stopped there when run 40 started. Not run on it: the later closure
passes, the recovery stage and finish; the throttle ECO on a closed
database; both sign-off runs; the own scripts; the views; the record
check.
