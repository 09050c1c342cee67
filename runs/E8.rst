=====================================================================
E8: Engine Held to the Slice Budgets, on the Slice of Run S9
=====================================================================

1. What Was Run
===============

Run R1 left ``res_bank[2]`` 45.3 ps beyond the slice's 500 ps ``result_in``
budget at ``u_slice3`` (43.4 ps at ``u_slice7``): the engine flow timed that
path only against the slice view's setup arc, which gave it 223.6 ps of
slack, so repair left a weak driver on the way east. Run E8 rebuilt the
engine from synthesis on the routed slice of run S9, in a clone of the
working tree whose build/ held run R1's slice results; the content stamps
found every slice stage unchanged, and the slice's views were written
again only because flow/common/views.tcl changed (they now carry the mean
clock latency). Commits: 09c0a41 (budget views), 7a7f3ad (extra margin on
the eastern slices, the flow of the routed run), 69e6465 (``make signoff``
also runs ``make ir-engine``). The flow at HEAD equals 69e6465's.

Run in that clone, in this order (2026-12-24 and 25):

* ``make engine-grt`` without the extra margin (trial E8a, commit 09c0a41,
  in the checkout of run R1 itself, on the same slice results; stopped
  after global route and about 25 minutes of detailed routing);
* ``make engine-grt`` with it, then ``make engine-final`` (route with 10
  threads in 77.5 minutes, 0 violations; swap ECO; GDS);
* ``make signoff``, stopped by hand after both sign-off runs (slice and
  engine) had ended, since the engine missed hold;
* ``make flat-inputs`` and ``make flat-timing
  FLAT_OUT=build/flat/timing_e8pre`` on the same final databases;
* a trial of a post-route hold ECO stage (section 4), stopped and taken out
  of the flow (commit e2197e9);
* ``signoff run signoff/pct_engine.toml -j 8 --record`` once more on the
  same database, so that its figures are recorded in runs/signoff.csv
  (the first run's rows were lost when the clone's copy of that file was
  reset; its figures equal the first run's), ``make engine-handoff``,
  ``make ir-engine``, ``make scan-sim`` on
  both final databases, ``make reset-sim``, ``make check-layout`` and
  ``make clock-report``.

Summaries are in E8/: the sign-off console of the engine
(E8/signoff_pct_engine.txt), the flat-timing excerpts
(``make flat-excerpt``), the own checks (E8/checks.txt) and the engine with
its top units coloured (E8/pct_engine_units.png).

2. Changes Since E7
===================

* The engine flow times the slices against copies of their views in which
  every input pin's setup and hold constraint is raised to what its group's
  budgets allow (scripts/budget_views.py; specification, section 11.2).
  At SS 392 constraint values of 101 input pins were raised, at FF 198.
* The slice views carry the mean clock arrival at the slice's registers
  from its ``clk`` pin (pct_slice_CORNER.mean): 226.65 ps at SS,
  134.57 ps at FF, 168.05 ps at TT. The engine's slice trunk is balanced to
  it (flow/pct_engine/clock.tcl) in place of the midpoint of the view's
  clock tree paths (247.4 ps).
* The tree step's repair adds 60 ps to the setup uncertainty at the clock
  pins of ``u_slice3`` and ``u_slice7`` (section 3).
* Flat timing fails on a slice group outside its budget
  (``make flat-rebudget-fail`` shows it on made-up delays).

3. Diagnosis at Global Route
============================

Trial E8a, with the budget views alone, read at global route
(flow/common/report_stage.tcl, routes made afresh)::

    setup WNS slow (ps)            -38.1
    Startpoint: u_distributor/u_repeater/request_bank_out[3]$_DFF_P_
    Endpoint: u_slice3 (rising edge-triggered flip-flop clocked by clk)
       611.2  clock network delay (propagated)
      1082.2 ^ u_slice3/res_bank[3] (pct_slice)
      -243.4   library setup time        (the budget floor, 1000-30-226.65-500)

The same path read +27.4 ps at the tree's repair (placement estimate):
the launching register's clock came 26 ps later on the routes, and the
data path 36 ps slower (435 against 471 ps from the clock pin to the slice
pin). ``u_slice3`` and ``u_slice7`` take ``res_bank`` straight from the
repeater register (``DELAY`` = 0), about 250 um west of their pins. The
session of the flow's own global route read the design at +5.8 ps, so its
repair did not act on the path; the report's routes read it 44 ps worse.
With 60 ps more setup uncertainty at the two slices' clock pins from the
tree's repair on, the tree repair ended at +5.1 ps in that view (worst
``u_slice3/res_bank[3]``), and the global-route report read::

    setup WNS slow (ps)            -0.2      (in_ready, an output port)
    hold WNS fast (ps)             -3.0

4. Results
==========

Sign-off of the engine (E8/signoff_pct_engine.txt)::

    SIGNOFF FAIL pct_engine (not signed off): 27 passed; failed: slack; open: ir; ...
    fail hold/func/FF: -0.001187 ns (at least 0), in_data[46] to u_decoder/beat[46]$_DFF_P_/D; 2 of 14074 endpoints miss, by 0.001337 ns in all

The slice, signed off again in the same ``make signoff``, passed as in run
S9 (``SIGNOFF PASS pct_slice: 28 passed``), and its 15 recorded figures
equal those of run S9 that runs/signoff.csv already held (compared from
that run's report.json). The engine's IR row reads as
before (3.88% VDD, 3.79% VSS).

====================================  ============  ============
Figure                                E7 (R1)       E8
====================================  ============  ============
verdict                               OPEN (ir)     FAIL (slack), OPEN (ir)
setup at SS (ps)                      +4.6          +6.5
hold at FF (ps)                       +1.7          -1.2
hold at SS (ps)                       +22.0         +10.3
port registers from mean, SS (ps)     32.2          33.8
register clock skew, SS (ps)          n/a           62.6
cells after routing                   36,718        36,493
power (mW)                            532.9         532.9
IR drop, command (VDD)                3.88%         3.88%
====================================  ============  ============

The hold miss: after routing, the swap ECO (flow/pct_engine/eco.tcl, two
corners in one session) read setup -10.2 ps and hold -9.2 ps, made 192
swaps and ended at setup +6.5 ps and hold -7.2 ps, every cell on the worst
paths (``in_data`` to the decoder's beat registers, four hold buffers each
already) being RVT. Its session reads these port paths worse than the
command does (-7.2 against -1.2 ps). The reports point to the reference
register of the port budgets: with both corners loaded it is the one
nearest the mean at both corners at once
(``u_collector/g_record[5].entry_record[10]``, 319.9 ps at FF in the final
report), while a session with the FF corner alone takes one nearer the FF
mean; such a session, with the flow's SPEF, read +4.4 ps on the same path.
This was read from the reports, not proven.

A hold ECO with buffers was tried on this database (commit 1241eff and two
fixes; log kept outside the repository): 130 BUFx2 in front of 128
endpoints, legalized after the filler and decap cells were taken out, the
touched nets' wires destroyed between ``global_route -start_incremental``
and ``-end_incremental``. Its ``detailed_route`` then routed every net
afresh (594,225 violations 30% into the first pass) and was stopped. The
stage was taken out again (commit e2197e9); the miss is open.

Flat timing (E8/flat_summary.txt)::

    mode   cor clock         setup WNS    setup TNS     hold WNS
    func   ss  propagated          6.5          0.0         10.3
    shift  ss  propagated       4540.5          0.0         18.8
    func   ff  propagated            -            -         -1.2
    shift  ff  propagated            -            -          2.3

Boundary table against the rebudgeted slice set (E8/flat_summary.txt)::

    result_in   max      383.6  u_slice3  func   ss      500.0     116.4  u_slice3/res_bank[3]
    result_out  max      662.3  u_slice4  func   ss      630.0     -32.3  u_slice4/res_valid
    scan_out    max      697.7  u_slice7  func   ss      705.0       7.3  u_slice7/dft_so[3]
    row_in      min      -14.1  u_slice5  shift  ff      -15.0       0.9  u_slice5/row_data[21]
    Outside the budget set rebudget: 1 group sides
      result_out max (u_slice4, func at ss): margin -32.3 ps

``result_in``, the group that run R1 missed by 45.3 ps, now has 116.4 ps
in hand. ``result_out`` at ``u_slice4`` (-32.3 ps) and ``u_slice0``
(-20.4 ps) is a new miss, and flat timing fails on it. Two causes, from the
same tables:

* The engine registers' mean clock arrival is 550.7 ps at SS, the slices'
  567.3 to 576.3 ps (run R1: 571.2 ps against 548.5 to 578.1 ps). Balancing
  the trunk to the measured mean (226.65 ps) in place of the midpoint of the
  clock tree paths (247.4 ps) left the band about 20 ps earlier than the
  slices after routing, which takes that time from every path out of a
  slice into the band. The tree step's own estimate had the band 9.2 ps
  earlier (557.6 against 566.8 ps, ``FLW-0952``): its loop stops within
  10 ps, and one more delay buffer (about 24 ps) would have put the band
  about 15 ps later. Run E7's tree step had ended 2.7 ps apart (584.9
  against 587.6 ps).
* The budget views cover the input groups only. ``res_valid`` of the two
  western slices had 65.1 and 14.4 ps in run R1, and nothing in the flow
  holds it to its budget.

Own checks (E8/checks.txt): the scan shift simulation passes on both final
netlists (slice 4 chains, engine 36 chains, 41,140 flops), the reset
simulation passes (``in_ready`` at E+142), both layout checks are clean
(engine 0.0% SLVT, channels 5.388 to 5.436 um), and ``make ir-engine``
reads 0.66% (VDD) and 0.64% (VSS). The clock report at SS puts the engine
registers at 556.8 to 621.8 ps (mean 587.5 ps, run E7: 608.0 ps) and the
slice clock pins at 352.0 to 360.4 ps (run E7: 331.9 to 360.9 ps), with
port registers at most 34.2 ps from the mean; its figures are late
arrivals with the 5% derate, so they stand above the flat table's
midpoints.

5. Still Open
=============

* Hold at FF on ``in_data[46]`` and ``in_data[48]`` (-1.2 ps). A post-route
  hold ECO with new buffers needs a routing step that keeps the other nets,
  or the repair before routing needs more margin on the input ports.
* ``result_out`` at ``u_slice0`` and ``u_slice4``: the output groups need a
  launch-side budget in the flow, and the trunk balance needs to allow for
  the band's clock moving earlier than its estimate after routing.
* The engine IR row (a ``tool:`` row) as before.
