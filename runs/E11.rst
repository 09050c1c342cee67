=====================================================================
E11: Repeated Slice Trunk, Hold Repair on the Routes
=====================================================================

1. What Was Run
===============

Run E9 failed flat timing on hold at the western slices: after detailed
routing the slice clock trunk's western branch came about 47 ps later
than every estimate (runs/E9.rst, section 3.3). Run E11 rebuilt the engine
from the tree step on run E9's placement (stages up to placement copied
from run E9's variant ``c``), on the routed slice of run S9, in the same
clone of the working tree as run E9 (2026-12-25), in three variants:

* Variant ``d``: the tree step of commits 880d961 and 11f9f15 (the trunk
  repeated every 48 um at most), ``make engine-grt``, then ``make
  engine-route`` (10 threads) with the hold repair on the routes of commit
  37c0c5a at the end of the route stage, and ``make engine-final``. The
  sign-off run of its final database was stopped once its ``routing`` and
  ``lvs`` checks had failed (section 3.2).
* Trial E11e (variant ``e``): the routed database that variant ``d``'s
  route stage had saved before its hold repair (``5_2_route_drt.odb``),
  finished with the stock fill, ECO and final stages, and signed off
  (``signoff run ... -j 5 --record -D variant=e``) with flat timing.
* Run E11 (variant ``f``): the tree and global route of variant ``d``, then
  ``make engine-final ENGINE_VARIANT=f`` with the route stage of commit
  d44bcf3, whose hold repair has its routes extracted in a session of its
  own. Then ``signoff run signoff/pct_engine.toml -j 8 --record -D
  variant=f``, ``make flat-inputs flat-timing``, ``make check-layout``,
  ``make clock-report``, ``make reset-sim``, ``make engine-handoff``,
  ``make scan-sim-engine`` and ``make ir-engine`` on its final database.

The slice was not signed off again: its database is run S9's.

2. The Trunk
============

In run E9 the trunk had six buffers from the clock port to each slice pin,
with segments of 71 to 143 um along the band. The detailed router put them
on M6 among the band's long horizontal signal wires: on the extracted
routes, 24.9 of ``clkbuf_slice_repeat_net``'s 32.5 fF and 45.6 of
``clkbuf_slice_middle_net``'s 66.0 fF were coupling (FF SPEF of the
sign-off run), and ``clkbuf_slice_middle`` and ``clkbuf_slice_west`` took
73.5 and 91.3 ps at FF, against 43.5 and 51.7 ps on the global routes. A
segment's wire delay grows with the square of its length (about 30 ps on
a 143 um M6 segment at the extracted capacitance), so the added coupling
moved the long segments by tens of picoseconds.

The tree step (flow/pct_engine/clock.tcl) now repeats the trunk so that
no segment is longer than 48 um: from the root five repeaters to the
middle buffer, two to each half's buffer, one to each column's buffer,
21 BUFx12 in all (E9: 9). On trial E11e's routes the segments are 36 to
48 um, on M4 and M6, and each trunk net carries 3.3 to 18.1 fF at FF, of
which up to 13.4 fF is coupling (run E9: 3.7 to 66.0 fF, up to 45.6 fF).

The trunk is slower: the tree step's estimate put the slices' registers
at 653.3 ps at SS (E9: 574.2 ps), so the band's root got six delay
buffers to stand 13 ps after them (E9: two); the last, sized among the
delay masters, left the band 18.6 ps after the slices, 5.6 ps from the
lead, outside the 4 ps tolerance (the nearest master). On the routes,
per stage at FF, the trunk came out a few picoseconds slower than on the
global routes, but evenly: ``u_slice0/clk`` at 298.4 ps at FF on trial
E11e's final stage report, against 264.2 ps at ``u_slice4/clk`` (same
column) on the global-route report. Flat timing (func, SS) puts the
slices' mean register clock at 666.0 to 695.1 ps, a spread of 29.1 ps
(E9: 564.9 to 616.1 ps, 51.2 ps), with column 1 (``u_slice1``,
``u_slice5``) latest and column 3 earliest.

3. Hold on the Routes
=====================

3.1 What the routes still miss
------------------------------

With the repeated trunk, variant ``d``'s detailed route (0 violations
after its guide and stubborn-tile passes, 64.3 minutes at 10 threads)
read, on the budget-held views with the engine SDC::

    setup WNS -36.9 ps (slow), hold WNS -24.6 ps (slow), +0.7 ps (fast),
    14 hold endpoint misses over both corners

against -87.5 ps of setup and -39.5 ps of hold (172 misses) on run E9's
routes. The swap ECO takes setup to +1.4 ps; it cannot fix hold. Trial
E11e shows what that costs: its sign-off run is SIGNOFF OPEN on ``ir``
only (setup +4.0 ps at SS, hold +5.4 ps), its flat timing meets every
slack (func setup +4.0 ps, hold +19.0 ps at SS and +3.9 ps at FF; shift
hold +26.4 ps at SS), but the boundary table has ``scan_in`` min 11.8 ps
outside the budget at ``u_slice0`` (shift, SS; -41.8 ps against -30.0),
the path that the route stage's -24.6 ps at SS was on.

3.2 The repair in the route stage
---------------------------------

The route stage now ends with a hold repair on the extracted routes
(flow/pct_engine/post_drt.tcl, sourced as ``POST_DETAIL_ROUTE_TCL``): the
stage SDC's margins are taken off and the engine SDC is read on the
extracted wires, ``repair_timing -hold`` adds delay buffers where a path
is under 5 ps at either corner (output ports by port_hold.tcl), and the
changed nets are placed and routed again by the incremental global and
detailed router in the same session, as the stock flow routes its antenna
diodes. A router started afresh on a routed database routes every net
again (run E8's stopped trial, and a trial session on run E9's routes
here).

In variant ``d`` the repair added 22 BUFx2 (RVT), the incremental route
took 34.6 minutes to 0 violations, and the repaired routes read hold
+6.8 ps (slow) and +6.3 ps (fast) with no miss. But the repair had
extracted the wires in the router's session, and the extractor drops the
router's patch wires from the database it works on (the sign-off command
says so in its ``routing`` note): the sign-off routing check of variant
``d`` read 32,850 violations (27,851 minimum area, 4,981 corner spacing,
18 others), and ``lvs`` found 7 wires of the database missing from the
GDS. Commit d44bcf3 therefore writes the routes out and extracts them in
a session of their own (flow/pct_engine/extract.tcl), reading back only
the SPEF. On variant ``d``'s saved routes that gave the same figures as
the extraction in the session (hold -24.6 ps slow, +0.7 ps fast, 14
misses, 22 buffers).

4. Results
==========

Run E11's route stage (variant ``f``) repeated variant ``d``'s: the same
detailed route, the same 14 hold misses before the repair, the same 22
BUFx2 (RVT), 0 violations after the incremental route, and hold +6.8 ps
(slow) and +6.3 ps (fast) with no miss after it on the budget-held views.
The swap ECO made 13 swaps (setup -36.8 ps to +1.4 ps on the budget-held
views), and the final stage report read setup +1.4 ps at SS and hold
+6.8 ps at SS and +6.3 ps at FF, 37,884 cells.

Sign-off of the engine (E11/signoff_pct_engine.txt)::

    SIGNOFF OPEN pct_engine (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
    setup_slack_ns=0.003998 hold_slack_ns=0.006112 power_mw=533.3 cell_area_um2=5560.1
    ir: drop/VDD 3.8787 %, drop/VSS 3.7924 % (at most 1), the tool: row of signoff/pending

====================================  ============  ============  ============
Figure                                E9            E11e          E11
====================================  ============  ============  ============
verdict                               OPEN (ir)     OPEN (ir)     OPEN (ir)
setup at SS (ps)                      +8.2          +4.0          +4.0
hold at FF (ps)                       +3.0          +5.4          +6.1
hold at SS (ps)                       +20.3         +23.2         +23.2
cells after routing                   37,850        37,862        37,884
cell area (um2)                       5,554.7       5,558.5       5,560.1
power (mW)                            533.2         533.3         533.3
routing check                         pass          pass          pass
====================================  ============  ============  ============

Flat timing (E11/flat_summary.txt, ``make flat-timing`` on run E11's final
netlists and SPEF)::

    mode   cor clock         setup WNS    setup TNS     hold WNS
    func   ss  propagated          4.0          0.0         19.0
    shift  ss  propagated       4556.5          0.0         26.4
    func   ff  propagated            -            -          3.9
    shift  ff  propagated            -            -          6.5

Every slice port group is within the rebudgeted set in all eight
placements. The closest group sides::

    row_out     max      602.5  u_slice1  func   ss      650.0      47.5
    result_out  max      584.0  u_slice0  func   ss      630.0      46.0
    row_in      min       -4.7  u_slice1  shift  ff      -15.0      10.3
    control_in  min        4.3  u_slice1  shift  ff       -5.0       9.3
    result_in   min       -4.9  u_slice5  shift  ff      -15.0      10.1
    scan_in     min       -9.0  u_slice0  shift  ss      -30.0      21.0

Trial E11e's flat timing has the same slacks (func hold +3.9 ps at FF,
shift hold +26.4 ps at SS), but ``scan_in`` min at ``u_slice0`` is
-41.8 ps (shift, SS), 11.8 ps outside its -30 ps budget
(E11/flat_summary_e11e.txt). Run E9's four hold sides outside (down to
-33.0 ps) and its flat hold miss of -12.0 ps at FF are gone.

Own checks on run E11's final database (E11/checks.txt):
``make check-layout`` is clean at both levels (engine 0.0% SLVT, six
channels of 5.388 to 5.436 um); ``make clock-report`` at SS puts the
engine registers at 686.8 to 738.9 ps (mean 709.1 ps), the slice clock
pins at 456.7 to 485.4 ps (run E9: 348.9 to 400.2 ps) and the port
registers within 29.4 ps of the mean (the sign-off ``clocks`` check:
28.6 ps); ``make reset-sim`` and ``make
engine-handoff`` pass; ``make scan-sim-engine`` shifts all 36 chains
(41,140 flops); ``make ir-engine`` reads 0.66% (VDD) and 0.64% (VSS). The engine with its top
units coloured is E11/pct_engine_units.png.

5. Still Open
=============

* The engine is not signed off: the sign-off command's ``ir`` check
  stays open on its model of the slices' power (signoff/pending, a
  ``tool:`` row).
* The repeated trunk made the clock 107 ps later at the engine's
  registers (mean 709.1 ps at SS against 601.7 ps in run E9), since the
  band follows the slices; on-chip variation costs every path between the
  band and a slice about 5% of that on each side. A trunk with fewer,
  stronger stages of the same segment length was not tried.
* The trunk still comes out a few picoseconds per stage slower on the
  routes than on the global routes, and the hold repair on the routes
  covers what that moves. The band lead of 13 ps ended at 18.6 ps in the
  tree step's estimate.
* Run E11 starts from run E9's placement (copied from variant ``c``); the
  flow at HEAD builds placement afresh from synthesis.
