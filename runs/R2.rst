==================================================================
R2: Release Run, ``make signoff`` on a Clean Checkout (S10, E12)
==================================================================

1. What Was Run
===============

Commit 35bca16 was cloned into an empty folder outside the working tree,
with build/ an empty link to a folder of its own, and ``make signoff`` was
run once in it (2026-12-25, 13:46 to 17:44 UTC, exit status 0). That one
command:

* synthesized and built the slice to GDS (slice run S10), wrote its views in
  one session a corner and its hand-off set (``slice-handoff``);
* synthesized and built the engine to GDS on those views (engine run E12),
  with the repeated slice trunk and the route stage's hold repair of run E11;
* ran ``signoff run signoff/pct_slice.toml -j 8 --record`` and ``signoff run
  signoff/pct_engine.toml -j 8 --record``;
* wrote the engine's hand-off set (``engine-handoff``) and ran ``make
  ir-engine`` on both sign-off runs' power;
* ran ``make scan-sim`` on both final databases, ``make reset-sim``, ``make
  check-layout``, ``make clock-report`` and ``make flat-inputs flat-timing``.

Stage times from the build's own files: slice placement done at 13:50,
slice final database at 14:18; engine placement at 14:27, tree at 14:33,
global route at 14:42, detailed route to 0 violations at 15:53 (10
threads), hold repair and incremental route at 16:24, final database at
16:26; slice sign-off run 16:26 to 16:37, engine sign-off run 16:37 to
17:08 (its ``drc`` check 31 minutes); the own checks after it.

Summaries are in R2/: both sign-off consoles, the flat-timing excerpts
(``make flat-excerpt``: summary, boundary tables, worst paths), the own
checks and a picture of the engine with its top units coloured. The final
slice is byte for byte run S9's, so its picture is R1/pct_slice.png.

Run after it on the same databases in the same checkout, not by the
command: ``make slice-picture engine-units-picture``, and the clock report
at FF (scripts/report_clock.tcl copied outside the project with the FF
libraries, as in run R1). Not run: ``make fanout-report``, ``make
sim-large``, the mutant surveys of the README, and CI, which runs on each
landing commit.

The clone lay outside the folder that holds the locked limits, so both
sign-off runs read ``lock`` as not applicable ("there is no ../shared/lock,
so nothing was compared"); run R1's clone had them beside it and passed
``lock``. ``signoff run signoff/pct_slice.toml --only lock`` and the same for
``pct_engine`` were run in the working tree at the same commit, without
``--record``, and passed (2 of 2 items each).

2. Identical Build
==================

Every stage of both levels repeated the runs it was built to repeat, at the
same thread counts:

* Slice: the floorplan, placement, tree and global-route databases are byte
  for byte those of run R1 (run S9), and so is the final DEF. The slice
  sign-off figures equal run S9's, and the command's ``--record`` left
  runs/signoff.csv unchanged.
* Engine: the floorplan, placement and tree databases are byte for byte
  those of run E11's variant ``f`` (which had copied run E9's placement
  from an older commit of the same flow), and so is the final DEF. The
  route stage logged the same figures as run E11::

      [INFO FLW-0960] Before the hold repair on the routes: setup WNS -36.9 ps (slow), hold WNS -24.6 ps (slow), 0.7 ps (fast), 14 hold misses (endpoints over both corners).
      [INFO FLW-0961] Hold repair on the routes: 22 cells added (BUFx2_ASAP7_75t_R 22), 0 removed.
      [INFO FLW-0960] After the hold repair on the routes: setup WNS -36.8 ps (slow), hold WNS 6.8 ps (slow), 6.3 ps (fast), 0 hold misses (endpoints over both corners).

  The engine sign-off figures equal run E11's, and ``--record`` left
  runs/signoff.csv unchanged.

Run E11 is therefore what the flow at commit 35bca16 builds from the
sources, and its figures stand for this release.

3. Results
==========

Sign-off (summaries in R2/signoff_pct_slice.txt and
R2/signoff_pct_engine.txt)::

    SIGNOFF PASS pct_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN pct_engine (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record

The engine's one open item is the IR check, a ``tool:`` row of
signoff/pending, tried again with version 1.6d of the command::

    fail drop/VDD: 3.8787 % (at most 1), 27.2 mV at u_slice7 (496.242, 45.543)
    fail drop/VSS: 3.7924 % (at most 1), 26.5 mV at u_slice2 (353.97, 178.443)

====================================  ============  ============
Figure                                S10           E12
====================================  ============  ============
verdict                               PASS          OPEN (ir)
die (um2)                             12,266.0      126,975.5
cells after routing                   31,937        37,884
cell area (um2)                       4,448.6       5,560.1
setup at SS (ps)                      +11.7         +4.0
hold at FF (ps)                       +4.6          +6.1
power (mW)                            64.8          533.3
IR drop, command (VDD)                1.16%         3.88%
====================================  ============  ============

Own checks of the same run (R2/checks.txt): ``make ir-engine`` reads VDD
0.66% (4.61 mV at ``u_slice6``) and VSS 0.64% (4.51 mV at ``u_slice5``);
the scan shift simulation passes on both final databases (slice 4 chains,
engine 36 chains, 41,140 flops); the reset simulation passes (``in_ready``
first 1 at E + 142, 1,247 checks, 0 faults); every layout check passes at
both levels (slice utilization 55.0%, engine channels 5.388 to 5.436 um,
0.0% SLVT); the clock report at SS puts the engine registers at 686.8 to
738.9 ps (mean 709.1 ps), the slice clock pins at 456.7 to 485.4 ps and
the engine port registers within 29.4 ps of the mean, and the slice port
registers within 23.4 ps. At FF (after the command) the engine registers
are at 424.1 to 465.7 ps (mean 440.6 ps), port registers within 25.1 ps.

Flat timing on the final netlists and SPEF (R2/flat_summary.txt)::

    mode   cor clock         setup WNS    setup TNS     hold WNS
    func   ss  propagated          4.0          0.0         19.0
    shift  ss  propagated       4556.5          0.0         26.4
    func   ff  propagated            -            -          3.9
    shift  ff  propagated            -            -          6.5

Every slack target is met, and every slice port group is within the
rebudgeted set in all eight placements ("Every slice port group is within
the budget set rebudget in all eight placements"). The closest group
sides::

    row_out     max      602.5  u_slice1  func   ss      650.0      47.5
    result_out  max      584.0  u_slice0  func   ss      630.0      46.0
    row_in      min       -4.7  u_slice1  shift  ff      -15.0      10.3
    control_in  min        4.3  u_slice1  shift  ff       -5.0       9.3
    result_in   min       -4.9  u_slice5  shift  ff      -15.0      10.1
    scan_in     min       -9.0  u_slice0  shift  ss      -30.0      21.0

Run R1's one group outside the set (``result_in`` max at ``u_slice3``,
-45.3 ps on ``res_bank[2]``) is gone: ``result_in`` max keeps 165.7 ps of
margin at ``u_slice3``.

4. Still Open
=============

* The engine is not signed off: the sign-off command's ``ir`` check stays
  open on its model of the slices' power (signoff/pending, a ``tool:``
  row). The project's own check reads 0.66% on the same databases.
* The weaknesses of run E11 stand (runs/E11.rst, section 5): the band's
  clock about 107 ps later than in run E9, the band lead of 18.6 ps
  outside its 4 ps tolerance, and a trunk a few picoseconds per stage
  slower on the routes than on the global routes, which the route stage's
  hold repair covers.
