.. ===========================================================================
.. README.rst
.. Run table of the slice
.. ===========================================================================

==============
Runs
==============

1. Run table
============

Each row is one flow run that decided something, with the stage it reached
and its figures. Setup is at ss_100C_1v60 and hold at ff_n40C_1v95, with
the SRAMs' typical view derated by 10%, so SRAM paths are estimates.
Before the clock tree the clocks are ideal. Area is the synthesized cell
area and utilization counts cells, taps and macros over the core. DRC is the
detailed router's violation count; the kit's DRC deck was run on run 06
only, and passed.

=====  =======  ============  ========  ========  ========  ========  =====  ======================
Run    Commit   Stage         WNS ns    TNS ns    Hold ns   Overflow  DRC    Cells, area, util.
=====  =======  ============  ========  ========  ========  ========  =====  ======================
01a    2e381fd  placement     -0.837    -6.867    +0.057    n/a       n/a    67,651, 0.363 mm2, 48.0%
01c    237e272  placement     +0.132    0.000     +0.056    n/a       n/a    49,806, 0.296 mm2, 48.0%
02     00e5921  clock tree    -0.316    -0.98     +0.050    n/a       n/a    67,651, 0.363 mm2, 48.3%
03     ddd6953  global route  n/a       n/a       n/a       8,441     n/a    67,651, 0.363 mm2, 48.3%
04     53f1b83  global route  -1.359    -65.49    -0.021    0         n/a    49,806, 0.296 mm2, 48.8%
05     trial    placement     +0.313    0.000     +0.056    n/a       n/a    51,153, 0.310 mm2, 48.2%
06     53f1b83  final         -0.998    -19.06    -0.096    0         0      49,806, 0.296 mm2, 48.8%
09     43a2c4b  global route  -1.567    -58.88    -0.076    0         0      49,806, 0.296 mm2, 48.8%
10     af38524  final         -0.101    -0.238    +0.026    0         0      41,050, 0.274 mm2, 48.6%
11     158a6e9  final         -0.849    -7.67     -0.136    0         0      41,050, 0.274 mm2, 48.7%
12     158a6e9  final         -0.838    -0.84     -0.003    0         0      41,050, 0.274 mm2, 48.6%
13     81cb952  final         -0.406    -1.98     -0.034    0         0      41,050, 0.274 mm2, 48.6%
14     5af03eb  final         -0.112    -0.274    +0.025    0         0      41,050, 0.274 mm2, 48.6%
15     trial    final         +0.029    0.000     +0.031    0         0      41,050, 0.274 mm2, 48.6%
16     ae610b2  final         +0.033    0.000     +0.029    0         0      41,050, 0.274 mm2, 48.6%
17     658dc47  final         +0.021    0.000     +0.029    0         0      41,050, 0.274 mm2, 48.6%
18     13f7955  final         +0.026    0.000     +0.006    0         0      41,050, 0.274 mm2, 48.6%
19     ca020fb  final         +0.120    0.000     -0.007    0         0      41,050, 0.274 mm2, 48.6%
20     6eeb099  final         +0.022    0.000     +0.040    0         0      41,050, 0.274 mm2, 48.6%
21     0a9b615  final         +0.068    0.000     +0.041    0         0      41,050, 0.274 mm2, 48.7%
22     1f55990  global route  +0.041    0.000     +0.053    0         n/a    41,050, 0.274 mm2, 48.6%
23     01edbfb  final         +0.197    0.000     +0.066    0         0      41,050, 0.274 mm2, 48.7%
24     87feb2b  final         +0.086    0.000     +0.045    0         0      41,050, 0.274 mm2, 48.7%
25     74fcc77  final         +0.089    0.000     +0.045    0         0      41,050, 0.274 mm2, 48.7%
26     767dfed  closure 1     -0.082    -0.112    +0.015    0         0      41,050, 0.274 mm2, 48.7%
27     fa2f593  closure 2     -0.196    -0.196    +0.041    0         0      41,050, 0.274 mm2, 48.7%
28     052fe20  final         +0.106    0.000     +0.044    0         0      41,050, 0.274 mm2, 48.7%
29     9ca4429  closure 3     -0.179    -0.179    +0.042    0         0      41,050, 0.274 mm2, 48.7%
31     78c0428  final         +0.041    0.000     +0.041    0         0      41,050, 0.274 mm2, 48.7%
32     04de47d  global route  -0.726    -5.940    +0.039    0         n/a    66,802, 0.593 mm2, 49.8%
33     0e72146  closure 1     -0.047    -0.191    +0.036    0         0      66,656, 0.592 mm2, 50.0%
34     03a17c5  final         -0.038    -0.131    +0.036    0         0      66,646, 0.592 mm2, 50.0%
35     bd7801a  final         +0.100    0.000     +0.035    0         0      66,646, 0.592 mm2, 50.0%
36     add2fb4  final         +0.100    0.000     +0.035    0         0      66,646, 0.592 mm2, 50.0%
37     083621a  final         +0.142    0.000     +0.032    0         0      66,646, 0.592 mm2, 50.0%
38     3fb894a  closure 2     -0.365    -0.652    +0.042    0         0      66,703, 0.592 mm2, 50.0%
39     6e6e080  closure 1     -0.305    -1.942    -0.007    0         0      66,703, 0.592 mm2, 50.0%
40     7ed9fca  final         +0.108    0.000     +0.039    0         0      66,703, 0.592 mm2, 50.0%
=====  =======  ============  ========  ========  ========  ========  =====  ======================

Runs 07 and 08 were trials of the clock stage and of repair after routing
and have no row. Run 09 was stopped in its antenna rounds after detailed
routing reached 0 violations; its row gives the global route. Run 10 has
the carry-save lane products, and its row gives the sign-off command's
figures; the rows of runs 11 to 13 are the flow's own extraction at the
same rules. Run 11 is run 10 with repair and a full reroute after routing,
run 12 a trial of leaf drive and chain ends, and run 13 a trial against the
advance paths to the framer. Run 14 is run 10 with a repair stage and an
incremental route after detailed routing, built by ``make signoff`` from a
clean checkout; its row gives the sign-off command's figures. Runs 15 to 17
are run 10's routed database with the closure stage after detailed routing;
their rows give the sign-off command's figures. Run 18 keeps run 17's
placement and scan chains and rebuilds the clock tree, the routes and the
closure; its row gives the sign-off command's figures. Run 19 routed the
clock nets above the leaf buffers at a wide rule; its sign-off run found 63
of them open and 145 minimum-area violations on them, so its timing figures
judge nothing and the run is not kept. Run 20 is run 18's routed database
with a closure stage that also repairs hold and buffers SRAM inputs; its
row gives the sign-off command's figures. Run 21 keeps that placement and
rebuilds the clock tree with copies of long and crowded tree cells and
smaller gate regions, the routes and a closure stage of three passes; its
row gives the sign-off command's figures.
Run 22 added antenna diodes to the top trees and held the clock cells in
place during the global-route stage; its row is the flow's global-route
report, and its detailed routing stopped with DRT-0206, so it is not kept
(``runs/21_clock_copies.rst``, section 6). Run 23 keeps run 21's
database up to the second closure pass and routes slow and top-tree nets
again on met3 and met4 before the third. Run 24 keeps that placement and rebuilds the clock tree
with one stage less to the taps and leaf buffers beside their gates, the
routes and the closure; the sign-off command failed it on one slew pin.
Run 25 is run 24's routed database with two more closure edits (delay
cells taken from taps over the insertion bar, nets over the slew limit
routed again); it was the final database until run 31. The rows of runs 23 to 25 give the
sign-off command's figures. ``make signoff`` from a clean checkout of
commit be715e3 rebuilt every database of run 25 byte for byte and gave the
same sign-off figures (``runs/26_advance_trunk.rst``, section 5). Run 26
placed the advance decision and its trunk by script, from a clean checkout;
it stopped in the second closure pass on OpenROAD's ``repair_antennas``
fault, after its clock spread had reached 0.873 ns, and is not kept. Its
row is the flow's report of the first closure pass. Runs 27 to 30 come from
clean checkouts with a global-route stage that gives top-tree nets that
were routed down to met1 and met2 new guides on met3 and met4
(``runs/27_tree_guides.rst``). Run 27 (the trunk of run 26) stopped in the
reroute step on an antenna at an SRAM pin; its row is the second closure
pass. Run 28 is run 25's placement flow without the trunk; its row gives
the sign-off command's figures. Run 29 has the trunk with a buffer beside
each cone driver over 400 um; its row is the third closure pass read as
the closure stage reads it (``scan_out[5]`` short), and it is not kept.
Run 30 is ``make finish`` from a clean checkout of commit c2e330b, which
rebuilt run 28 byte for byte, and has no row of its own. Run 31 is run 29's
routed database with the reroute step after the first
closure pass too, closure and finish again in a copy of run 29's build
folder; it is the final database of the first revision, and its row gives
the sign-off command's figures. Run 32 is the first run of revision 2, the
512-cycle block (``make finish`` from a clean checkout of 04de47d); it
stopped in the global-route stage's setup repair, and its row gives the
stage's report after the taps were balanced on the global routes.
Run 33 (``make groute`` and ``make finish`` from a clean checkout of
0e72146, at six to eight threads) routed with no violations; its first
closure pass stopped in the incremental global route, and with the
closure's insertion rule off (on the command line) the pass ran and the
next reroute step stopped with two antenna violations. Its row gives that
first closure pass's report. Run 34 is run 33's databases up to detailed
routing with the closure stage, finish and ``make signoff`` of commit
03a17c5 (eight threads); its row gives the sign-off command's figures
(SIGNOFF FAIL on setup, five clock slew pins and the run record;
``runs/34_signoff.rst``). Run 35 is ``make signoff THREADS=6`` from a
clean checkout, its closure stage continued by hand at the commits named
in ``runs/34_signoff.rst``, section 5, with the code of bd7801a for every
step; its row gives the sign-off command's figures (its third sign-off
run gave SIGNOFF PASS). The throttle ECO on run 35's final database, by
script, gave SIGNOFF PASS for ``osc_slice_eco`` and has no row of its own
(``runs/34_signoff.rst``, sections 6 and 7). Run 36 is ``make signoff
THREADS=6`` from a clean checkout: the base stages at f52f57b (every
database byte for byte as run 35's), then the release target of both
revisions at the release commit add2fb4 in the same checkout; its row
gives the base's ``--release`` sign-off figures, and both revisions gave
SIGNOFF PASS (``runs/36_release.rst``). It is release 1.0. Run 37 is
``make signoff THREADS=6`` at 083621a on run 36's base stages, which make
found up to date, with the new clock power recovery stage after the
closure stage; both revisions gave SIGNOFF PASS once the ECO's run record
was renewed, and idle power passed (``runs/37_power_recovery.rst``).
Its release run, ``make signoff`` with ``--release`` in a fresh clone of
c36376e on run 37's build folder, gave SIGNOFF PASS for both revisions on
the same databases. It is release 1.1. Run 38 is ``make finish
THREADS=10`` from an empty build folder at 3fb894a, the framer's bound on
the oldest unread sample and the SRAM hold derate. It was stopped after
its second closure pass, whose row it gives: the advance decision stood
in the middle of the die, and the accumulator's gate enables beside the
``inv_ready`` pin missed setup by 0.37 ns (``runs/38_framer_bound.rst``). Run 39
is ``make finish THREADS=10`` on run 38's stages to global placement,
with the advance decision beside its pin, the closure's delay cells kept
ahead of gates with short enables, and setup repair at global route by
sizing only. Its row is its first closure pass, which missed by 0.305 ns
at cone cells left in the middle of the die (``runs/39_advance_place.rst``).
Run 40 is run 39 with every advance cone cell moved onto the shortest
paths from its cone input to its endpoints, rebuilt from the committed
files at commit 08fdc84 and given the slew ECO stage of commit 7ed9fca;
its row gives the sign-off command's figures of the base revision
(``runs/40_cone_paths.rst``).

Run 01a had electrical repair only. Run 01c is the chosen synthesis recipe
with setup and hold repair at placement. Runs 02 and 03 started from the
placement of run 01a, before the recipe changed: the clock tree met the
skew target (0.526 ns on clk) and missed the insertion target (5.62 ns
against 3.5 ns), and global route overflowed in the accumulator channel.

2. Records
==========

The records below give the tool's own lines, the diagnosis, the fix and the
figures before and after.

==========================  ===================================================
Record                      Subject
==========================  ===================================================
``01_synthesis_recipe``     Booth multipliers and the ABC delay script
``01_scan_stitch``          scan chains by placement, synchronizer stages kept
                            together
``02_clock_tree``           trunk, one leaf level below every gate, balancing
``03_global_route``         overflow in the channel between accumulator rows
``04_accumulator_channel``  wider channel, no overflow; clk_reg balancing fault
``05_lane_split``           trial of split lane products, not adopted
``06_first_route``          detailed route, antennas, fill, GDS, layout checks,
                            and the remaining sign-off groups
``07_top_tree``             clock top tree trials against the insertion target
``08_post_route_repair``    repair on the routed database, rebalancing at
                            global route
``09_leaf_groups``          smaller leaf groups with the first RTL
``10_carry_save``           carry-save lane products, route and sign-off
``12_leaf_drive``           stronger leaf buffers and chain ends, not kept
``13_advance_paths``        beat count enable and inv_ready pin, not kept
``14_route_repair``         repair after routing with an incremental route,
                            the cause of DRT-1010, first make signoff from a
                            clean checkout; not kept
``15_closure``              why the flow's repair missed (the port budgets'
                            reference), the closure stage on run 10
``16_closure_repeaters``    closure with SRAM load margin, repeaters and
                            antenna rounds
``17_closure_two_passes``   closure in two passes
``18_clock_top_tree``       clock top trees of inverters by script, balancing
                            on the global routes, wire repeaters in closure
``19_clock_nets``           wide rule on the clock nets above the leaves,
                            opens after the closure route; not kept
``20_hold_cells``           hold cells and SRAM input buffers in closure on
                            run 18's routes
``21_clock_copies``         copies of long and crowded clock tree cells,
                            smaller gate regions, a third closure pass
``23_reroute``              slow and top-tree nets routed again on met3 and
                            met4 between closure passes
``24_clock_stages``         one clock stage less to the taps, leaves beside
                            their gates, closure edits against late taps;
                            run 25, the final database until run 31
``26_advance_trunk``        the advance decision and trunk placed by script,
                            not kept; run 25 from a clean checkout
``27_tree_guides``          top-tree guides at global route, the trunk with
                            a buffer beside each cone driver, the reroute step
                            after the first closure pass; the final database
                            (run 31)
``32_revision2``            revision 2 (512-cycle block): scan enable tree,
                            east margin of the accumulator banks, run 32
                            stopped in global route, clock tree at the middle
                            of its taps, enable copies at the lane gates
``34_signoff``              first sign-off runs of revision 2 (runs 34 and
                            35), closure edits for clock slew and gate
                            enables, tree copies on the global routes, the
                            throttle ECO on runs 34 and 35, views
``36_release``              release 1.0: both revisions from a clean
                            checkout, signed off with ``--release``
``37_power_recovery``       idle power by cell type, top-tree inverters
                            sized down after the closure stage, both
                            revisions signed off again
``38_framer_bound``         the framer's bound on the oldest unread sample
                            and the SRAM hold derate from an empty folder,
                            the ECO script's strobe query on the new
                            netlist, the sign-off command's sdc derate items
``39_advance_place``        the advance decision beside its port, sizing-only
                            setup repair at global route
``40_cone_paths``           every advance cone cell on the shortest paths
                            from its cone input to its endpoints; rebuild,
                            slew ECO stage, the throttle ECO's status
                            branch, sign-off of both revisions
==========================  ===================================================

``layout.png`` is the GDS of run 40's base revision (commit 7ed9fca, after
the slew ECO stage) with met2 to met4 shown.
``place_units.png`` shows the placed design of run 01c: macros, pins, and
registers coloured by unit (framer blue, return link teal, lanes red, swap
orange, accumulator green, readout purple, control yellow, register file and
port brown). Gates keep no unit name after flat synthesis and are grey.
