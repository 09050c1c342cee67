====================================
Ashwell-PCT Engine Integration Notes
====================================


1. Design
=========

``pct_engine`` is the grouped exact-percentile engine of the data-warehouse
accelerator, a hard block in ASAP7 for 1.0 GHz at the SS corner (0.63 V,
100 C). The chip places four engines beside its scan and decompression units.
Each engine is 565.92 x 224.37 um (E14). It takes rows and configuration on a
256-bit valid/ready stream and returns one 64-bit record per group on a
second stream. All 400 signal pins are on the west edge, and the supply pins
are M9 straps. Inside, eight placed copies of the hardened slice
``pct_slice`` (``u_slice0`` to ``u_slice7``) stand in two rows around a
horizontal distributor band. The function is given in the Ashwell-PCT Engine
Specification and the port protocols in Ashwell-PCT Engine Interfaces.

Every figure names the run that made it. Run S10 (slice) was built, signed
off and handed off by one ``make signoff`` on a clean checkout of release
1.1 (run R2, runs/R2.rst), and its slice is byte for byte that of run S9
(release 1.0, run R1), so figures that name S9 hold for S10; the same
``make signoff`` on a clean checkout at commit 2476b8b built it again with
the same final DEF and views. Run E14 (engine, runs/E14.rst) was built,
signed off and handed off by that ``make signoff``: the release 1.1 engine
flow with a grid whose M7 and M9 supply straps stand in pairs on the slices'
centre columns. Its outline, pins, slice placement and scan chains are those
of run E12, the release 1.1 engine. Figures marked as views come from the hand-off
set written from the final databases (section 8). Both levels are signed
off (SIGNOFF PASS), the engine's IR drop included (section 6.3). Older
figures name runs S5 and E4.


2. Ports and Budgets
====================

2.1 Ports
---------

The ports fall into the groups below. Every port is sampled or driven at the
rising edge of ``clk``.

=============  ==========================================  ===  ====
Group          Ports                                       Dir  Pins
=============  ==========================================  ===  ====
clock          ``clk``                                     in   1
row stream     ``in_valid``, ``in_data[255:0]``            in   257
row stream     ``in_ready``                                out  1
result stream  ``res_ready``                               in   1
result stream  ``res_valid``, ``res_data[63:0]``           out  65
reset          ``rst_n``                                   in   1
scan           ``dft_se``, ``dft_tm``, ``dft_si[35:0]``    in   38
scan           ``dft_so[35:0]``                            out  36
=============  ==========================================  ===  ====

Twenty bits of ``res_data`` (39 and 41 to 59) are constant 0, because no
record kind uses them (Ashwell-PCT Engine Specification, section 4).

2.2 Budgets
-----------

A budget is the part of the cycle spent outside the engine, counted from the
mean clock arrival at the engine registers (Ashwell-PCT Engine Specification,
section 11.2). The budgets below, in ps, are those of
constraints/pct_engine.sdc, with which run E14 was built and signed off. They
scale with the period, which is 1,000 ps in ``func`` and 10,000 ps in
``shift``.

==================================  ===  =========  =========  ==========  ==========
Ports                               Dir  func max   func min   shift max   shift min
==================================  ===  =========  =========  ==========  ==========
``in_valid``, ``in_data``           in   450        0          4,500       0
``in_ready``                        out  450        0          4,500       0
``res_ready``                       in   500        0          5,000       0
``res_valid``, ``res_data``         out  500        0          5,000       0
``rst_n``                           in   500        0          5,000       0
``dft_se``, ``dft_tm``, ``dft_si``  in   250        0          2,500       0
``dft_so``                          out  250        0          2,500       0
==================================  ===  =========  =========  ==========  ==========

The SDC of each mode (section 8) gives the reference as ``-reference_pin``,
the clock pin of the engine register whose arrival is nearest the mean. Both
modes apply a setup uncertainty of 30 ps, a hold uncertainty of 8 ps and a
derate of 5% early and late. Every input, ``clk`` included, is driven by a
``BUFx4_ASAP7_75t_L``, and every output drives 4 fF. The scan ports keep a
quarter of the period outside, because the chains of the eastern slices end
up to 550 um from the west edge.

``dft_se`` and ``dft_tm`` are held at 0 in ``func`` and at 1 in ``shift``, by
case analysis in each SDC. They may change only between shift and capture,
with at least ten cycles of ``clk`` between two changes. The flow times both
inputs with a ten-cycle multicycle path that holds only under this rule
(Ashwell-PCT Engine Specification, section 13). In ``func`` the scan data
inputs ``dft_si`` get the same ten cycles for setup and are held for hold at
the edge that launches them; no register takes them in that mode.


3. Clock
========

``clk`` is the only clock. It enters at the west edge and drives one tree,
balanced so that the band's registers and the slices' internal registers are
clocked together (Ashwell-PCT Engine Specification, section 11.1). To the
chip's tree the engine is one sink, whose insertion delay is the arrival at
its registers. The table gives that arrival, the skew and the slices' own
latency, in ps, for the rising edge.

===========================================  ======================  ======================  ========
Figure                                       SS                      FF                      Run
===========================================  ======================  ======================  ========
engine registers, min to max (mean)          675.3 to 727.5 (697.1)  415.5 to 456.4 (431.2)  E14
engine registers, spread                     52.2                    40.9                    E14
port registers, farthest from the mean       30.4                    25.2                    E14
slice ``clk`` pins in the engine             466.6 to 480.2          293.7 to 304.2          E14
slice registers from the slice ``clk`` pin   235.4 to 301.4 (261.4)  134.0 to 188.5 (151.8)  S10
slice port registers, farthest from mean     23.4                    21.0                    S10
engine view, min and max clock tree path     615.8, 449.5            382.3, 285.9            E14 views
engine view, mean clock latency (``.mean``)  646.78                  401.45                  E14 views
slice view, min and max clock tree path      195.6, 299.3            114.6, 190.9            S10 views
slice view, mean clock latency (``.mean``)   226.65                  134.57                  S10 views
===========================================  ======================  ======================  ========

The register figures are late arrivals with the SDC's 5% derate, from
scripts/report_clock.tcl on each final database with its SPEF, which
``make clock-report`` runs at SS and at FF. The figures are those of that
target on runs S10 and E14 (runs/E14/checks.txt); at both corners the
script reads the one SPEF that the flow extracts. The
clock tree paths are the rising-edge values of the views. The views hold no
derate,
because ``write_timing_model`` sets the SDC's derates aside while it builds
a model.

The clock tree path of the engine view (``min_clock_tree_path`` and
``max_clock_tree_path`` at ``clk``) covers the tree from ``clk`` to the slice
clock pins only. It leaves out the slices' own latency, up to 299.3 ps at SS,
although every setup, hold and clock-to-output arc of the view includes it.
In the E13 and E14 views the minimum (615.8 ps at SS in E14) exceeds the
maximum (449.5 ps, about the earliest slice ``clk`` pin), while the E12 views
gave 421.1 and 454.1 ps, both within the slice pins; the sinks from which
``write_timing_model`` took the minimum were not traced. A chip tree
balanced on these attributes would clock the engine's registers too late or
too early, so the insertion delay must be taken from the register figures,
697.1 ps at SS and 431.2 ps at FF (run E14).

From commit 09c0a41 on, each slice view comes with a file
pct_slice_CORNER.mean beside it: the mean clock arrival at the slice's
registers from its ``clk`` pin, midway between early and late at each
register, as the slice SDC counts its port budgets from it, and the engine
views carry the same file for the engine's registers. Both are part of
release 1.1, written by run R2 into its hand-off sets; release 1.0 had
neither.


4. Reset
========

``rst_n`` is synchronous and active low. It is registered at the engine pin,
again in the top level and again at each slice pin, so that both levels
enter and leave reset at the same edge (Ashwell-PCT Engine Specification,
section 6). It must be sampled low at four or more consecutive rising edges
of ``clk``. Shorter pulses are not supported.

The events below count edges from R, the first edge that samples ``rst_n``
low, and from E, the first edge that samples it high again. A port's value
at an edge is the value that the edge samples.

=========  =================================================================
Edge       Engine
=========  =================================================================
R + 1      last edge that can accept a beat, and that beat is discarded
R + 2      ``in_ready`` 0 from this edge
R + 3      logic reset, last edge that can transfer a record, records not
           transferred by then are lost
E + 3      logic runs and clears every bank once every slice is idle
E + 142    first edge that can accept a beat
=========  =================================================================

Every beat of an interrupted batch is discarded. The group configuration does
not survive a reset, so the first batch after it must start with a
configuration packet. No port accepts a transfer during reset or the clear
sweep. The edge E + 142 was measured by the four-state reset simulation
(``make reset-sim``) of the frozen RTL, in which every register starts at X
(runs S5 and E4, and again in runs R1 and R2).


5. Scan
=======

The engine holds 36 scan chains of SDFH flops, stitched by placement. Chains
0 to 3 belong to the top level and chains 4 + 4s to 7 + 4s to slice s, in the
bit order of ``dft_si`` and ``dft_so``. The register files are not on the
chains. In ``shift``, ``dft_se`` and ``dft_tm`` are held at 1, which also
opens every clock gate, and ``clk`` runs at 100 MHz.

The chain lengths below were traced in the final netlists of runs S10 and E14
by the chain tracer of scripts/scan_sim.py.

================  ==================  ==========================  ======
Chains            Owner               Flops per chain             Flops
================  ==================  ==========================  ======
0 to 3            top level           1,643                       6,572
4 + 4s to 7 + 4s  slice s, each       1,080, 1,080, 1,080, 1,081  4,321
all 36            engine                                          41,140
================  ==================  ==========================  ======

The longest chain loads in 1,643 cycles, 16.43 us at 100 MHz. ``make
scan-sim`` shifted every chain by exactly its length in the same netlists
(runs S10 and E14), with ``rst_n`` held at 1. Capture has not been simulated.


6. Power
========

6.1 Supply pins
---------------

The supply pins are the M9 straps below, which run north-south over the core
(E14). The engine grid runs M7, M8 and M9 over the whole die and lands
via stacks through M7 on the slices' M6 supply straps. For each net the M7
straps repeat every 2.684 um, the M8 straps every 4.0 um and the M9 straps
every 5.47 um; the M7 and M9 straps of the two nets come in pairs whose
middles lie on the slices' centre columns.

====  =====  ======  ==========  ==========  ===============  ================
Net   Layer  Straps  Width (um)  Pitch (um)  First at x (um)  y (um)
====  =====  ======  ==========  ==========  ===============  ================
VDD   M9     103     1.6         5.47        4.382            1.071 to 223.299
VSS   M9     103     1.6         5.47        1.782            1.071 to 223.299
====  =====  ======  ==========  ==========  ===============  ================

6.2 Workload power
------------------

On the testbench's ``workload`` run (2,048 rows a pass, no idle cycles) the
engine draws 533.3 mW with its slices (E14). The sign-off power check counts
each slice with the 64.8 mW of its own run (S10), which leaves about 15 mW to
the top level's own cells. The activity comes from a simulation without cell
delays, so glitch power is left out.

6.3 IR drop
-----------

The static IR-drop limit is 3% of the supply on each rail. The drops of the
two levels add, so the limit is divided into 2.0% for the slice and 1.0% for
the engine (Ashwell-PCT Engine Specification, section 10.5). Both are
measured from the engine's M9 pins, which the check holds at the ideal supply
over all 103 straps of each net, not at bump positions. The drop of the
chip's grid down to those pins is not part of either figure, and the engine
figure assumes that every strap is connected.

The shares and the measured drops are listed below.

==============  =====  ========================================  ========
Level           Share  Measured                                  Run
==============  =====  ========================================  ========
``pct_slice``   2.0%   1.16% (8.15 mV), sign-off command         S10
``pct_engine``  1.0%   VDD 0.81% (5.64 mV at ``u_slice6``),      E14
                       VSS 0.77% (5.41 mV at ``u_slice4``),
                       sign-off command
``pct_engine``  1.0%   VDD 0.36% (2.55 mV in the band),          E14, own
                       VSS 0.34% (2.38 mV in the band),          check
                       ``make ir-engine``
==============  =====  ========================================  ========

The two engine figures load the slices differently. The sign-off command
draws each slice copy's power at the centres of its 17 M6 supply pins of
each net, which all lie on the slice's centre column, and its worst nodes
are those centres. The grid puts a strap of each net 0.5 um from every
column on M7, and an M9 pair on it (section 6.1). A slice draws most of its
current at the register files' supply taps, in clusters under its macro row,
and the slice's own sign-off IR run gives the current of each of its vias
from M6 down to M5. The project's own check places a load at each of those
vias in every slice copy, with the slice's power shared in proportion to the
via currents, and solves the engine grid with the band's own cells at their
sign-off power. By that check no slice drops more than 1.83 mV, and the
band's own cells, fed through M1 to M6, drop the most. On the 10.8 um grid of
release 1.1 the same check reads 2.89% (VDD) and 3.08% (VSS) (runs/E13.rst,
section 2), and the sign-off command read 1.63% and 1.69% on the 2.7 um grid
of run E13.


7. Outline and Layers
=====================

The outline is 565.92 x 224.37 um (126,975.5 um2), and the core lies 1.08 um
inside it on every side (E14). The 400 signal pins are on the west edge at
x = 0, between y = 101.264 and 123.152 um, 228 of them on M4 and 172 on M6
(E14).

In the kit M4 and M6 run east-west and M9 north-south. The engine can
therefore be placed R0, MX, MY or R180, but not rotated by 90 degrees. R0 and
MX keep the pins on the west edge, and MY and R180 put them on the east edge.

The views set no halo. The LEF obstructs M1 to M9 over x = 0 to 564.84 um and y = 1.071 to 223.58 um (E14 views), so the chip can route over the engine on Pad
only. The obstruction also covers the pin shapes, as ``write_abstract_lef
-bloat_occupied_layers`` writes it. A router that takes covered pins as
blocked needs the obstruction cut back around them.

The levels use the layers below.

==============  ==============  ================  ===========
Level           Signals         Supply grid       Supply pins
==============  ==============  ================  ===========
``pct_slice``   M1 to M6        M1, M2, M5, M6    M6
``pct_engine``  M1 to M7        M1, M2, M5 to M9  M9
==============  ==============  ================  ===========


8. Views and Corners
====================

``make handoff`` writes the hand-off set of each level from its final
database into build/pct_slice/handoff and build/pct_engine/handoff. Each
Liberty view is written in an openroad session of its own. Each SDC is the
mode's constraints as read and written back by ``write_sdc`` in a session
with that mode set, on the final database with the SPEF read first, as
sign-off reads them. The engine's files are listed below, and the slice's
folder holds the same files named ``pct_slice``.

=============================================  ====================================================
File                                           Contents
=============================================  ====================================================
pct_engine.gds                                 layout, with the eight slice layouts merged in
pct_engine.lef                                 abstract, pins and obstructions (section 7)
pct_engine_ss.lib, _tt.lib, _ff.lib            timing model of each corner, functional mode
pct_engine.v                                   gate netlist, the slices as ``pct_slice`` instances
pct_engine_ss.spef, _tt.spef, _ff.spef         extracted parasitics, one file for each corner
pct_engine_func.sdc, pct_engine_shift.sdc      constraints of each mode
=============================================  ====================================================

The kit has one RC set. The flow therefore extracts once, and the three SPEF
files of a level hold the same extraction under the three corner names. The
slice folder holds its SDC with both budget sets of section 9.2.
pct_slice_func.sdc and pct_slice_shift.sdc hold the rebudgeted set, and
pct_slice_func_s5.sdc and pct_slice_shift_s5.sdc the set with which runs S5
and E4 closed. The written SDC names registers inside the block as reference
pins, so it applies only to the netlist of the same run.

The views are characterized at the corners below, at the nominal values that
the Liberty views carry.

======  =======  ===========  ==================
Corner  Voltage  Temperature  Sign-off use
======  =======  ===========  ==================
SS      0.63 V   100 C        setup and hold
TT      0.70 V   25 C         none, views only
FF      0.77 V   0 C          hold
======  =======  ===========  ==================

The Liberty views model ``func``, with ``dft_se`` and ``dft_tm`` at 0, with
no port drivers and with the source latency of ``clk`` at 0. They hold no
derate. No view is written for ``shift``, whose timing uses the netlist, the
SPEF and pct_engine_shift.sdc. Each engine corner is built on the slice view
of the same corner.

The register file ``fakeregfile_128x64`` is an empty cell in both GDS files,
because the kit provides only its abstract and a typical Liberty view. That
view serves every corner of the slice. The slice SDC derates its arcs by 10%
early and late, and the Liberty views carry no such derate. Every functional
slice port goes to or comes from a pin flop, and the test controls reach only
scan flops and clock gates, so no arc of the slice or engine views runs
through a register file. The figures that rest on the typical view are
therefore the slice's setup and hold on paths through the register files
(S10), the register files' power, which sign-off counts at 3 mW each, and the
IR drop of both levels that follows from that power. These figures are
estimates.


9. Slice Inside the Engine
==========================

9.1 Placement
-------------

The slice is 136.836 x 89.64 um (S10). Its 142 signal pins are on its south edge on
M5, and its supply pins are M6 straps. The eight copies stand in two rows
around the band as listed below (E14). Each origin is the lower left corner of
the placed outline.

============  ==================  ===========  =========
Instance      Origin (um)         Orientation  Pins face
============  ==================  ===========  =========
``u_slice0``  1.104, 133.650      R0           south
``u_slice1``  143.328, 133.650    R0           south
``u_slice2``  285.552, 133.650    R0           south
``u_slice3``  427.824, 133.650    R0           south
``u_slice4``  1.104, 1.080        MX           north
``u_slice5``  143.328, 1.080      MX           north
``u_slice6``  285.552, 1.080      MX           north
``u_slice7``  427.824, 1.080      MX           north
============  ==================  ===========  =========

The channels between neighbouring slices are 5.388 to 5.436 um wide and hold
no cells, and the band between the rows is 42.93 um high (E14). Each slice
carries a placement keep-out of 2.7 um at its sides, which fills the
channels, and of 1.08 um above and below.

9.2 Slice port budgets
----------------------

One slice constraint set holds in all eight placements. Its budgets count
from the mean clock arrival at the slice registers. Runs S5 and E4 were built
with set s5 below. The rebudgeted set was derived from the flat timing of
these runs (section 9.3) and covers the worst of the eight placements with a
margin (Ashwell-PCT Engine Specification, section 11.2). It is the default of
the slice SDC, with which runs S6 to S10 were built. The max values are for the 1,000 ps
period and scale with it in ``shift``, and the min values hold in both modes.
The table gives both sets in ps.

==============  ===========================================  ======  ======  ============  ============
Group           Slice ports                                  s5 max  s5 min  rebudget max  rebudget min
==============  ===========================================  ======  ======  ============  ============
``row_in``      ``row_valid``, ``row_data``                  650     0       650           -15
``row_out``     ``row_ready``                                650     0       650           0
``control_in``  ``rst_n``, ``cfg_*``, ``ctl_*``              600     0       735           -5
``result_in``   ``res_req``, ``res_bank``                    600     0       500           -15
``result_out``  ``res_valid``, ``res_data``, ``sta_idle``    600     0       630           -20
``scan_in``     ``dft_se``, ``dft_tm``, ``dft_si``           600     0       755           -30
``scan_out``    ``dft_so``                                   600     0       705           75
==============  ===========================================  ======  ======  ============  ============

9.3 Flat timing
---------------

Flat timing times the assembled engine in one session, with both final
netlists and each instance's SPEF (Ashwell-PCT Engine Flat Timing). On runs
S5 and E4 the flat timing kept with run E4 (runs/E4/flat_timing.txt) gives
the worst slack below in ps.

=====  ======  =========  ========
Mode   Corner  Setup      Hold
=====  ======  =========  ========
func   SS      +5.2       +12.8
shift  SS      +4,555.5   +20.6
func   FF                 -0.6
shift  FF                 +4.1
=====  ======  =========  ========

The one hold miss runs from ``dft_si[4]`` into a scan flop of ``u_slice0``
(``u_group_state.code[84]``) in ``func`` at FF. On the rebudgeted slice of
run S7 and the engine of run E6, flat timing met every target, and every
slice port group of the eight placements lay within the rebudgeted set
(runs/E6/flat_timing.txt).

On the release 1.0 run (run R1: slice S9, engine E7) flat timing met every
slack target, but one group left the rebudgeted set: ``res_bank[2]``
reached ``u_slice3`` and ``u_slice7``, the two eastern slices, 545.3 and
543.4 ps after their registers' mean clock, against the 500 ps budget of
``result_in`` (margin -45.3 and -43.4 ps; runs/R1/flat_summary.txt). At the
engine level that path ended at the slice's Liberty setup arc, 44 ps after
the slice's ``clk`` pin, so repair left it as placed. The engine flow now
times the slices against views held to the slice budgets on input and
output groups (Ashwell-PCT Engine Specification, section 11.2).

On runs S10 and E14 flat timing meets every slack target: setup +2.8 ps at
SS, hold +19.0 ps at SS and +3.7 ps at FF in ``func``, and hold +27.4 ps at
SS and +6.5 ps at FF in ``shift`` (runs/E14/flat_summary.txt). Every slice
port group lies within the rebudgeted set in all eight placements. The
closest sides are ``row_in`` min (+4.9 ps, ``u_slice2``), ``result_in`` min
(+5.3 ps, ``u_slice5``) and ``control_in`` min (+6.6 ps, ``u_slice4``), all
in ``shift`` at FF, and ``row_out`` max (+45.8 ps, ``u_slice4``) and
``result_out`` max (+49.7 ps, ``u_slice4``) in ``func`` at SS.

The margins against the s5 budgets show where that set promised less than
the assembled engine needs. The table gives the worst margin of each group
over the eight instances in ps, on the setup side in ``func`` at SS and on
the hold side at FF in either mode, with the instance that sets it. The
figures are those from which the rebudgeted set was derived (Ashwell-PCT
Engine Specification, section 11.2), from the flat timing of runs S5 and E4
with the engine's budgets counted from the engine's own registers.

==============  ===================================  ==============================
Group           Setup, func at SS                    Hold at FF
==============  ===================================  ==============================
``row_in``      364.7 (``u_slice3``)                 -1.1 (``u_slice6``, shift)
``row_out``     150.8 (``u_slice4``)                 10.0 (``u_slice5``, func)
``control_in``  -107.1 (``u_slice3``)                7.5 (``u_slice4``, shift)
``result_in``   126.6 (``u_slice7``)                 -3.1 (``u_slice6``, shift)
``result_out``  -1.9 (``u_slice4``)                  -6.3 (``u_slice3``, func)
``scan_in``     -126.3 (``u_slice7``)                -19.7 (``u_slice0``, shift)
``scan_out``    -76.3 (``u_slice3``)                 85.1 (``u_slice4``, func)
==============  ===================================  ==============================

Every negative margin of the table lies within the rebudgeted set. The
control and scan inputs are worst at the eastern slices, farthest from the
west end of the band, where the sequencer and the scan ports sit. In the
excerpt kept with run E4, setup in ``shift`` keeps at least 3,026.7 ps
against the s5 budgets in every group.
