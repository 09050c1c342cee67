=====================================================================
E14: Engine Grid Paired on the Slice Columns, Built by make signoff
=====================================================================

1. Cause
========

Run E13 met the engine's 1.0% IR share by the project's own check, but the
sign-off command read 1.63% (VDD) and 1.69% (VSS), so the engine was not
signed off (runs/E13.rst, sections 6 and 7). The command draws each slice's
current at the centres of the slice's M6 supply pins, and those centres all
lie on the slice's centre column (x = 69.522, 211.746, 353.970 and
496.242 um). Its own current file for run E13 shows each pin's share leaving
the pin centre through the slice's 0.288 um M6 pin to the nearest M7 strap of
the net, 0.77 and 1.93 um away at ``u_slice7``. That stretch of pin, the
M6-to-M7 vias at the crossing (cuts 0.34 um apart along the strap) and the M7
strap up to the next M8 strap (M8 every 10.8 um) carried most of the 11.4 mV.

2. Grid
=======

flow/pct_engine/pdn.tcl (commit 2476b8b) changes four things:

* M7 straps come in VSS-VDD pairs every 2.684 um, a 53rd of the slices'
  142.224 um pitch, with the middle of a pair on every slice's centre column
  (0.00 to 0.06 um off). Each net then has a strap 0.5 um from the column.
* M9 straps, the engine's supply pins, come in pairs every 5.47 um, a 26th
  of the slice pitch, also centred on the columns (103 straps a net, from
  52 and 53).
* M8 straps are 1.0 um wide every 4.0 um for each net (1.6 um every 10.8 um
  before), so an M7 strap runs at most 2 um to an M8 strap of its net. M8
  and M9 keep 1.0 um between straps, as the kit's deck wants for edges of
  1 um and more (M8.S.8 and M9.S.8).
* The vias from M6 to M7, in the core grid and over the slices, stand
  0.078 um apart in both directions (46 nm between cuts against 45).

The script stops the flow when a slice's centre column lies more than 0.1 um
from the middle of an M7 or M9 pair; with the M7 offset moved by 1 um it
stopped on ``u_slice0``. The choice was made on grid trials on the release
1.1 clock-tree database, analysed in OpenROAD with each slice drawing its
power at its pins, in a scratch area outside the project: E13's grid read
1.60% and 1.65% there, and the chosen grid 0.80% and 0.77%. A window of the
trial GDS (M6 to M9) was run through the platform's KLayout deck: the first
trial's M8 at 0.55 um spacing broke M8.S.8. On the chosen grid the deck
found nothing beyond E13's grid in the same window except vias cut at the
window's edge and a 42 nm M6 via pad where an M7 strap overlaps the end of
a slice pin, which the slice's own pin covers in the full GDS. Engine signals use M7 little and M8 and M9 not at all.

``make engine-grid-picture`` draws M6, V6 and M7 around ``u_slice7``'s
column (runs/E14/pct_engine_grid.png).

3. Build
========

A clean clone of the repository (an empty build folder) ran ``make signoff``
at commit 7018cf7 from 06:03 on 2026-12-26. The slice came out equal to run
S10: the same final DEF and the same Liberty views, and a SPEF that differs
only in its date line. The run was stopped in the engine's synthesis at
07:01, the clone was moved to commit 2476b8b (the grid), and ``make
signoff`` ran again from 07:02. It reused the slice stages, whose inputs had
not changed, and rebuilt the engine from synthesis: the same netlist as run
E13 apart from its source paths. The engine's final database was written at
09:25 and its GDS at 09:29.

Global route read setup +0.8 ps at SS and hold -25.8 ps at FF with no
overflow (run E13: -5.0 ps and +0.5 ps). Detailed routing ended with no
violation. The route stage's hold repair then read::

    Before the hold repair on the routes: setup WNS -43.2 ps (slow), hold WNS -29.9 ps (slow), -8.7 ps (fast), 63 hold misses
    Hold repair on the routes: 66 cells added (BUFx2_ASAP7_75t_R 66), 0 removed.
    After the hold repair on the routes: setup WNS -43.2 ps (slow), hold WNS 5.8 ps (slow), 4.1 ps (fast), 0 hold misses

The setup miss was ``u_distributor/ready_hold`` from ``u_decoder/beat[162]``,
through an AO221x1 that drives 15.9 fF at a 204 ps slew. The ECO stage's
threshold-voltage swaps (flow/pct_engine/eco.tcl) took it from -43.2 ps to
+2.8 ps with 11 RVT-to-LVT swaps, three of them on that path
(``u_decoder/_0515_``, ``place5231``, ``place5230``), and kept hold at
+4.1 ps.

4. Results
==========

Sign-off (signoff 1.6d, ``-j 8 --record``, runs/E14/signoff_pct_slice.txt,
runs/E14/signoff_pct_engine.txt, runs/E14/signoff_engine_items.txt):

* ``pct_slice``: SIGNOFF PASS, 28 checks passed, the figures of run S10.
* ``pct_engine``: SIGNOFF PASS, 29 checks passed, none open. The command
  noted that nothing failed any longer under the pending ``ir`` row, which
  was then removed with the file that held it.

=====================================  ==============  ==============
Figure                                 E13             E14
=====================================  ==============  ==============
sign-off ``ir``, VDD                   1.63% (open)    0.81%, 5.64 mV
                                                       at ``u_slice6``
sign-off ``ir``, VSS                   1.69% (open)    0.77%, 5.41 mV
                                                       at ``u_slice4``
``make ir-engine``, VDD / VSS          0.48% / 0.50%   0.36% / 0.34%
setup at SS (``func``)                 +2.9 ps         +2.8 ps
hold at FF / SS                        +5.4 / +19.9    +6.5 / +24.6
worst slew at SS                       0.2687 ns       0.244 ns
clock port skew at SS (``clocks``)     26.1 ps         29.5 ps
power, workload                        533.3 mW        533.3 mW
cell area                              5,544.8 um2     5,546.3 um2
cells after routing                    37,633          37,682
hold repair on the routes              116 buffers     66 buffers
=====================================  ==============  ==============

The own IR check's worst points are now in the band (2.55 mV VDD at
(307.26, 102.87), 2.38 mV VSS at (8.83, 108.00) near the west edge), fed through M1 to
M6 as before; no slice drops more than 1.83 mV. ``make ir-engine-broken``
on the E14 databases: the copy without M7 over ``u_slice3`` is cut off on
both rails. The copy with one M7 strap in four over ``u_slice3`` read
0.93% on VDD and passed, and its 0.29 um VSS strap ends beyond the top
slices, left without a via, were taken as a floating part of the grid;
scripts/ir_engine_spoil.py now keeps one strap in eight and drops ends
shorter than 1 um (commit 9cc00b7), and that copy fails at 1.93% (VDD)
and 2.09% (VSS) on ``u_slice3`` (runs/E14/checks.txt).

Own checks from the same ``make signoff`` (runs/E14/checks.txt): scan shift
passes on 4 slice chains and 36 engine chains (41,140 flops); the reset
simulation puts ``in_ready`` first at 1 at E + 142 with 0 faults in 1,247
checks; the layout checks pass at both levels (0.0% SLVT, six channels of
5.388 to 5.436 um with no cells in them); the clock report gives the
engine's registers 675.3 to 727.5 ps at SS (mean 697.1 ps) and 415.5 to
456.4 ps at FF (mean 431.2 ps), the slice clock pins 466.6 to 480.2 ps at
SS, and port registers within 30.4 ps (SS) and 25.2 ps (FF) of the mean.

Flat timing (runs/E14/flat_summary.txt)::

    mode   cor clock         setup WNS    setup TNS     hold WNS
    func   ss  propagated          2.8          0.0         19.0
    shift  ss  propagated       4549.2          0.0         27.4
    func   ff  propagated            -            -          3.7
    shift  ff  propagated            -            -          6.5

No session has negative slack, and every slice port group is within the
rebudgeted set in all eight placements. The closest sides are ``row_in``
min +4.9 ps (``u_slice2``), ``result_in`` min +5.3 ps (``u_slice5``) and
``control_in`` min +6.6 ps (``u_slice4``), in ``shift`` at FF, and
``row_out`` max +45.8 ps and ``result_out`` max +49.7 ps (``u_slice4``) in
``func`` at SS.

``make signoff`` ended with exit status 0 at 11:05, 4 hours 3 minutes after
its second start. The hand-off sets of both levels were written by it; the
engine views' clock tree paths are 615.8 and 449.5 ps at SS (minimum and
maximum) with a mean register latency of 646.78 ps.

5. Still Open
=============

* Engine setup is +2.8 ps at SS and flat hold +3.7 ps at FF in ``func``.
  After detailed routing setup read -43.2 ps; the ECO's swaps closed it,
  and a run that misses by more than the swaps can recover would need an
  ECO that resizes cells and routes again, which the flow does not have.
* The grid's pitches and offsets follow the slice width and the floorplan
  (flow/pct_engine/pdn.tcl stops if a slice column is off a pair).
* No release was named from this run.
* Not run: ``make fanout-report``, ``make sim-large``, the mutant surveys,
  ``make check-layout-selftest``, ``make scan-sim-broken`` and ``make
  flat-timing-fail`` on these databases.
