=====================================
E4: Engine with Balanced Band to GDS
=====================================

1. Cause and Fix
================

The sign-off run and flat timing on run E2's final database (runs/E2.rst)
gave five causes, each fixed in the flow before this run:

=====================  ===================================================
E2 failure             Fix in run E4
=====================  ===================================================
port skew 50.5 ps      register balance of the band's tree (runs/E3.rst)
IR drop 2.12% on the   slice grid halo halved in flow/pct_engine/pdn.tcl,
band's top VDD rail    so that the M5 stripes cross the band's outer rails
slew 0.380 ns on scan  SLEW_MARGIN 25 and CAP_MARGIN 10 in the repair
enable nets            after global route (flow/pct_engine/pre_route.tcl)
hold -0.9 ps at an     HOLD_SLACK_MARGIN 8 in the same repair
input port
flat setup -128.9 ps   ``set_max_transition 320`` on the design before that
on a scan-in net       repair, which buffers the nets into the slice pins
20 constant outputs    listed under ``[[allow]]`` (doc/spec.rst, section 4)
=====================  ===================================================

2. What Was Run
===============

``make engine-final`` on the commit that adds the pre-route margins and the
grid halo (floorplan onwards, detailed routing at ten threads), then
``signoff run signoff/pct_engine.toml -j 8 --record`` twice, ``make flat-inputs
flat-timing``, ``make scan-sim-engine`` on the final databases of runs S5
and E4, ``make check-layout``, ``make clock-report`` and ``make
engine-picture``. The first sign-off run had no engine rows in
signoff/pending and ended SIGNOFF FAIL on ``ir`` and ``electrical`` alone.
With both listed, the second run gave the same figures and SIGNOFF OPEN.
The summaries are in E4/signoff_pct_engine.txt (second run) and
E4/flat_timing.txt, and the picture is E4/pct_engine.png.

3. Results
==========

The flow's stage summaries (flow/common/report_stage.tcl)::

    stage       setup slow  hold fast  overflow  cells
    4_cts        +2.5 ps     +4.8 ps             39,290
    5_1_grt      +8.6 ps     +5.6 ps   0         40,680
    6_final      +5.2 ps     +4.1 ps             40,680

The tree stage added 1,007 balance buffers and 5,297 hold buffers, and the
repair after global route 157 slew buffers and 1,235 hold buffers. Detailed
routing took four iterations (16,643, 2,901, 2,345, 122, then 0 violations)
in 77 minutes. The ECO stage made 14 swaps::

    [INFO FLW-0970] Before the change: setup WNS 5.2 ps, hold WNS 0.2 ps.
    [INFO FLW-0972] After 14 swaps: setup WNS 5.2 ps, hold WNS 4.1 ps.

The clock report on the final database with its SPEF (SS)::

    registers                     6572     575.9     597.0     625.7      49.8
    macro clock pins                 8     330.3     338.4     343.4      13.1
    Port registers: at most 28.7 ps from the registers' mean of 597.0 ps

The table compares the sign-off runs of both databases.

==================  =================  =================
Check               E2                 E4
==================  =================  =================
slack               hold -0.9 ps       pass
clocks              port skew 50.5 ps  pass
structure           20 constant bits   pass
electrical          67 pins at SS      17 pins at SS
ir                  VDD 2.12%          VDD 3.89%, VSS 3.74%
==================  =================  =================

The 17 pins over the slew limit (23 at FF, worst 0.334 ns at SS and 0.353 ns
at FF) are all loads of one scan enable net, 87 pins over 25 by 6.5 um
driven by ``wire5644`` (BUFx24). With the driver swapped to LVT in a
session of its own the worst slew moved only from 0.353 to 0.352 ns, so the
net has to be split. The ECO stage cannot split a net without new routing.

The band's own cells now drop at most 3.4 mV. The E4 run is the first in
which the slices' own run (S5) judged the slice GDS, and the power check
notes that each copy now counts with the 64.78 mW of that run, where run E2
counted 12.5 mW for the whole engine. The drop reported at the slice copies
rises from 16 mV in the west column to 27 mV in the east column, although
every copy draws the same power and the 52 VDD pins are M9 straps over the
whole die height at a 10.8 um pitch. The current file shows every M8 strap
feeding one point at each slice column's centre, while the database has via
stacks from M7 to the slices' M6 straps at every crossing (about 217 for
each slice). The cause was not found in this run, and the engine grid over
the slices has not been strengthened.

Flat timing on the final netlists and SPEF of S5 and E4::

    mode   cor clock         setup WNS    setup TNS     hold WNS
    func   ss  propagated          5.2          0.0         12.8
    shift  ss  propagated       4555.5          0.0         20.6
    func   ff  propagated            -            -         -0.6
    shift  ff  propagated            -            -          4.1

The one hold miss (-0.6 ps) runs from ``dft_si[4]`` into a scan flop of
``u_slice0`` in the functional mode, where the engine SDC gives the port an
input delay of 0. The scan shift simulation passed on the final netlists
(36 chains, 41,140 flops), and the layout checks passed at both levels.

4. Not Checked
==============

The slew and IR misses above were not repaired in this run. The engine's
flat timing was run once, at the two corners that sign-off uses.
