=====================================================================
E13: Engine Grid for the Slices' Own Current (M7 Every 2.7 um)
=====================================================================

1. Cause
========

The engine's own IR check (``make ir-engine``) used to spread each slice's
64.8 mW evenly along its M6 supply pins, one load point every 5.4 um. The
slice's own sign-off IR run shows where the current really leaves those pins:
its vias from M6 down to M5 carry 92.63 mA on each rail (64.84 mW at 0.7 V),
and about 85 mA of it goes through the seven M6 straps of each net over the
macro row, in clusters of four vias about 2 um apart at each register file's
supply taps (1.9 mA a cluster on each strap). The M6 pins are 0.288 um wide
(about 1.3 ohm/um), and the engine's M7 straps crossed them only every
10.8 um for each net, so a cluster could lie up to 7 um from the nearest
strap.

scripts/ir_engine.tcl now places one load point at each of the slice's
M6-to-M5 vias, in the slice's orientation, and gives it the slice's power
in proportion to that via's current in the slice's own run
(build/signoff/pct_slice/ir/VDD.current.csv and VSS.current.csv). It fails
if a file is missing or has a line it can't parse, if a via lies on no M6
pin shape, or if the vias' current and the slice's power differ by more
than 2%.

2. Release Databases
====================

The release 1.1 flow (commit 05b2d97, the flow of commit 35bca16) was built
again from the sources on 2026-12-26 in the working tree, and its slice
sign-off run repeated run S10 (SIGNOFF PASS, setup +11.7 ps, hold +4.6 ps,
64.84 mW, slice IR 0.98% VDD with version 1.6d of the command). The engine
is run E12's flow; ``signoff run signoff/pct_engine.toml --only power``
gave 533.3 mW, as in run E12. ``make ir-engine`` on these databases with
the new load (E13/ir_release.txt)::

    drop     VDD  u_slice6   20.26 mV at (287.4240, 13.1430)
    FAIL VDD 2.89 % (20.26 mV, at most 1.0 %) at u_slice6 (287.4240, 13.1430), over 52 pin shapes on M9
    drop     VSS  u_slice5   21.58 mV at (144.7280, 18.9270)
    FAIL VSS 3.08 % (21.58 mV, at most 1.0 %) at u_slice5 (144.7280, 18.9270), over 53 pin shapes on M9

The even spread had read 0.66% and 0.64% on the same layout (run R2). The
worst points are the westernmost register-file clusters of ``u_slice2``,
``u_slice6`` and ``u_slice5``, whose nearest M7 strap of the net lies 3.5
to 7 um away. Release 1.1 therefore misses the engine's 1.0% share, and
with the slice's 1.16% it misses the 3% total as well.

3. Fix
======

The grid was rebuilt on the release flow's clock-tree database, with the
slices' loads alone (band power set to zero), for three M7 pitches before
the engine was laid out again. The check ran as in ``make ir-engine``.

================================  ==========  ==========
M7 pitch for each net             VDD         VSS
================================  ==========  ==========
10.8 um (release 1.1)             2.73%       3.07%
5.4 um                            1.02%       1.03%
2.7 um                            0.38%       0.39%
2.7 um, M8 every 5.4 um           0.28%       0.30%
================================  ==========  ==========

The drop follows the distance from a cluster to its nearest M7 strap, so
the fix is M7 every 2.7 um for each net (flow/pct_engine/pdn.tcl, commit
74b4629), which keeps every cluster within about 1.3 um of a strap. M8 was
left at 10.8 um, because it gained only 0.1 points. Engine signals used
0.12% of M7 at global route in run E12, so the denser straps cost no
routing.

Two spoiled copies of the 2.7 um grid must fail ``make ir-engine-broken``
on ``u_slice3``. Without its M7 straps the slice is cut off on both rails;
with one M7 strap in four of each net left over it, the check reads 1.40%
on both rails at ``u_slice3``.

4. Engine Run
=============

The engine was laid out again from its floorplan in a second checkout at
commit 74b4629, with the
slice's build (run S10, rebuilt the same day) and the engine's synthesis
copied in, at the usual thread counts: floorplan 01:30, placement 01:33,
tree 01:40, global route 01:50, detailed route with the hold repair on the
routes to 04:04, final database 04:06 (2026-12-26). The steps of ``make
signoff`` after the layout then ran in three parallel groups in the same
checkout at commit 381bdbb, which changes no engine flow input: ``signoff run signoff/pct_engine.toml -j 8 --record`` followed by
``make ir-engine`` and ``make ir-engine-broken``; ``make scan-sim`` on both
final databases; ``make reset-sim``, ``make check-layout``, ``make
clock-report``, ``make flat-inputs flat-timing`` and ``make
engine-handoff``. The slice's sign-off run of the same day stood in for the
slice step. The FF clock report ran afterwards from a copy of
scripts/report_clock.tcl outside the project; ``make clock-report`` later
gained the FF corner and gives the same figures on these databases
(runs/E13/clock_report.txt).

Global route read setup -5.0 ps at SS (run E12: -0.7 ps) with no overflow.
The route stage logged::

    [INFO FLW-0960] Before the hold repair on the routes: setup WNS 3.2 ps (slow), hold WNS -34.0 ps (slow), -15.9 ps (fast), 94 hold misses (endpoints over both corners).
    [INFO FLW-0961] Hold repair on the routes: 116 cells added (BUFx2_ASAP7_75t_R 116), 0 removed.
    [INFO FLW-0960] After the hold repair on the routes: setup WNS 1.3 ps (slow), hold WNS 7.1 ps (slow), 1.8 ps (fast), 0 hold misses (endpoints over both corners).

The ECO stage swapped three repeater flops from LVT to RVT (hold 1.8 to
4.0 ps at the flow's own report). Run E11 had 14 hold misses and 22 repair
buffers at the same point, so the denser M7 moved routes enough to cost
hold.

5. Results
==========

Sign-off (E13/signoff_pct_engine.txt, E13/signoff_pct_slice.txt)::

    SIGNOFF PASS pct_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN pct_engine (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
    fail drop/VDD: 1.6329 % (at most 1), 11.4 mV at u_slice7 (496.242, 45.543)
    fail drop/VSS: 1.6874 % (at most 1), 11.8 mV at u_slice3 (496.242, 178.443)

=====================================  ==============  ==============
Figure                                 E12             E13
=====================================  ==============  ==============
verdict                                OPEN (ir)       OPEN (ir)
setup at SS (ps)                       +4.0            +2.9
hold at FF (ps)                        +6.1            +5.4
cell area (um2)                        5,560.1         5,544.8
cells after routing                    37,884          37,633
power (mW)                             533.3           533.3
IR drop, command (VDD / VSS)           3.88% / 3.79%   1.63% / 1.69%
IR drop, ``make ir-engine``            2.89% / 3.08%   0.48% / 0.50%
engine registers at SS (ps, mean)      709.1           688.3
slice clock pins at SS (ps)            456.7-485.4     466.1-475.3
worst slew at SS (ns)                  0.2895          0.2687
=====================================  ==============  ==============

The E12 IR figures of ``make ir-engine`` are those of section 2. The
command's worst nodes lie at x = 496.242, the centre of ``u_slice3`` and
``u_slice7``, where its model ties each slice's power to its pins.

Own checks (E13/checks.txt): ``make ir-engine`` passes (VDD 0.48%, 3.35 mV
at ``u_slice7``; VSS 0.50%, 3.47 mV at ``u_slice5``); ``make
ir-engine-broken`` fails both spoiled copies as it must (cut off, and 1.59%
and 1.62% at ``u_slice3`` with one M7 strap in four); the scan shift
simulation passes (slice 4 chains, engine 36 chains, 41,140 flops); the
reset simulation passes (``in_ready`` first 1 at E + 142); every layout
check passes at both levels; the clock report puts the engine registers at
668.1 to 715.2 ps at SS and 405.7 to 445.4 ps at FF.

Flat timing on the final netlists and SPEF (E13/flat_summary.txt)::

    mode   cor clock         setup WNS    setup TNS     hold WNS
    func   ss  propagated          2.9          0.0         19.0
    shift  ss  propagated       4554.6          0.0         25.4
    func   ff  propagated            -            -          3.7
    shift  ff  propagated            -            -          5.7

No session has negative slack, and every slice port group is within the
rebudgeted set in all eight placements. The closest sides are
``result_in`` min +4.2 ps (``u_slice5``) and ``row_in`` min +4.2 ps
(``u_slice2``) in ``shift`` at FF.

6. Still Open
=============

* ``ir`` of the sign-off command stays open at the engine (signoff/pending,
  a ``tool:`` row), so the engine is not signed off.
* Run E13 was not built by one ``make signoff`` on a clean checkout; the
  slice and the engine's synthesis were copied from the working tree's
  build, and the post-layout steps ran in parallel groups.
* Engine setup is +2.9 ps at SS and flat hold +3.7 ps at FF in ``func``.
* Not run: ``make fanout-report``, ``make sim-large`` and the mutant surveys.
  The clock tree paths of the E13 views were read later: the minimum
  (610.4 ps at SS) exceeds the maximum (444.9 ps), and where the minimum
  comes from was not traced (doc/integration.rst, section 3).

7. IR Tried Again
=================

``signoff run signoff/pct_engine.toml --only power,ir`` on the same final
database, with version 1.6d, read 1.6329% VDD and 1.6874% VSS again, at the
same nodes (runs/E13/signoff_ir_retry.txt). The command's own current file
for VDD shows where its model puts the current: at u_slice7's pin at
y = 45.543, 3.07 mA run west through 0.77 um of the slice's 0.288 um M6 pin
from its centre to the M7 strap at x = 495.472, and 2.01 mA run east through
1.93 um to the strap at x = 498.172. The model injects each pin's share at
its centre, so a few mV of the 11.4 mV lie in that short stretch of the
slice's own pin, which the slice's own IR run shows carrying almost nothing
at that point.
