=====================================================
C1: Layout Checks and Clock Report before Routing
=====================================================

1. Cause and Fix
================

The SLVT share, the slice utilization, the channels, the pin sides, the macro
orientations and the routing layers were not measured by any script, and the
clock tree had no report. scripts/check_layout.tcl and
scripts/report_clock.tcl now measure them, and each layout check was seen to
fail on a spoiled copy of a real database.

The first clock report of the engine shows a fault in the flow, not in the
checks. The slice Liberty views are written from the placed slice, whose
clock net has no tree yet, and ``write_timing_model`` puts that net's delay
into the view::

    timing_type : max_clock_tree_path;
    cell_rise(scalar) { values("3269.07300"); }

The engine's clock tree synthesis balances the top registers against it::

    [INFO CTS-0033] Balancing latency for clock clk
    [INFO CTS-0036]  inserted 2243 delay buffers

The slice's own tree gives about 380 ps, so the views should be written from
the slice after its clock tree. That change belongs to the flow and is listed
in signoff/pending (``engine_clock_tree``).

2. What Was Run
===============

Everything ran on commit 76843fe plus the scripts of this run, at four
threads, in build/ of this worktree.

* ``make engine-place``, which also placed the slice and wrote its views.
* Slice clock tree: the flow's ``do-cts`` with the slice settings (with the
  repair of flow/pct_slice/clock.tcl).
* Engine clock tree: ``do-cts`` with the engine settings. The first attempt,
  with the repair of flow/pct_engine/clock.tcl, ended its setup repair at
  -4,092 ps and began hold repair at -4,116 ps on 12,202 endpoints. It was
  stopped there. The second attempt set ``POST_CTS_TCL`` empty, so its tree
  is not repaired.
* Slice routing: ``do-route`` with the slice settings, from the slice clock
  tree above. Global routing finished, and detailed routing stopped in its
  first iteration with DRT-0255 on eight bank pins (below).
* ``make check-layout``, ``make clock-report`` and ``make
  check-layout-selftest`` with the databases given as make variables.

3. Results
==========

The layout checks gave the figures below. A dash marks a check that does not
apply to the level.

===================  ============  ============  ============  ============
Check                Slice placed  Slice tree    Engine placed Engine tree
===================  ============  ============  ============  ============
slvt_share           0.0% pass     0.0% pass     0.0% pass     0.0% pass
slice_utilization    49.5% FAIL    51.5% FAIL    \-            \-
channel_widths       \-            \-            5.400 um pass 5.400 um pass
pin_sides            142 pass      142 pass      400 pass      400 pass
macro_orientation    pass          pass          pass          pass
signal_layers        not routed    not routed    not routed    not routed
supply_layers        M6 pass       M6 pass       M9 pass       M9 pass
===================  ============  ============  ============  ============

The SLVT share counts 27,532 placed slice cells and 31,584 placed engine
cells, without 2,338 and 2,062 taps. Utilization is 6,590 um2 of 13,301 um2
placed and 6,848 um2 after the clock tree, under the 53% floor.

The clock report of the slice, on its clock tree with placement parasitics,
is given below (ps).

=====================  =====  =====  =====  =====  =====
Sinks                  Pins   Min    Mean   Max    Skew
=====================  =====  =====  =====  =====  =====
registers              4,775  344.2  379.4  419.1  74.9
macro clock pins       16     349.5  384.8  405.7  56.3
input port registers   99     361.9  370.4  396.8  35.0
output port registers  39     366.0  373.0  376.2  10.3
all sinks              4,791  344.2  379.5  419.1  74.9
=====================  =====  =====  =====  =====  =====

The engine's unrepaired tree is given below (ps). The macro clock pins are
the eight slice clock pins, and they also appear among the port registers,
because the slices take their scan ports straight from the engine ports.

=====================  =====  ======  ======  ======  ======
Sinks                  Pins   Min     Mean    Max     Skew
=====================  =====  ======  ======  ======  ======
registers              6,580  5745.8  7268.9  7608.8  1862.9
macro clock pins       8      3173.7  3701.9  4184.8  1011.1
input port registers   306    3173.7  7144.0  7582.2  4408.5
output port registers  58     3173.7  6998.6  7582.2  4408.5
all sinks              6,588  3173.7  7264.6  7608.8  4435.1
=====================  =====  ======  ======  ======  ======

4. Selftest
===========

``make check-layout-selftest`` on the placed databases turned every check
into a ``FAIL`` line that differs from the line on the unspoiled database.
The same holds on the clock-tree databases of both levels.

=======  ============  =================================================
Level    Spoil         Line
=======  ============  =================================================
slice    slvt          slvt_share 30.0% (8261 of 27532 cells)
slice    utilization   slice_utilization 64.6% (8591 of 13301 um2)
slice    pin           pin_sides 1 of 142 signal pins off the south edge
slice    slice_macro   macro_orientation, two R0 banks in one pair
slice    signal_wire   signal_layers signal nets above M6: 1 on M7
slice    supply_wire   supply_layers supply shapes above M6: 1 on M7
engine   slvt          slvt_share 30.0% (9476 of 31584 cells)
engine   pin           pin_sides 1 of 400 signal pins off the west edge
engine   engine_macro  macro_orientation u_slice5 R0, not MX
engine   channel       channel_widths u_slice2 to u_slice3 10.400 um
engine   channel_cell  channel_widths, one cell in a channel
engine   signal_wire   signal_layers signal nets above M7: 1 on M8
=======  ============  =================================================

The selftest was itself seen to fail. With the SLVT limit of a copy of the
check raised to 40%, it reported both SLVT cases as missed and exited 1.

The clock report was run on the placed slice, where it stops with ``clk
drives 1326 pins directly, so no clock tree is built``, and on a missing
database.

5. Not Checked
==============

Neither level has a routed database, so ``signal_layers`` fails at every
level and the routed utilization is not known. Detailed routing of the slice
found no path to these pins::

    [ERROR DRT-0255] Maze Route cannot find path of net g_bank\[2\].u_pipe.ram_data\[16\] ...
    Failed to find a path between pin g_bank\[0\].u_pipe.u_ram.u_macro/raddr_in[6] ...

The others are ``rdata_out[28]``, ``wdata_in[4]`` and ``wmask_in[30]`` of
bank 0 and ``rdata_out[16]``, ``wdata_in[4]``, ``wdata_in[63]`` and
``wmask_in[30]`` of bank 2. This is listed as ``slice_route``.

The wire decoding of ``signal_layers`` was therefore tried on the platform's
own gcd example, routed by the flow under build/gcd, with a copy of the
script whose slice entry names gcd as the top. At an M6 limit it passes
(431 nets routed). At an M3 limit it reports 30 nets on M5, the same count
as the nets with M5 or VIA45 shapes in the routed DEF.

The engine's spoiled supply case is missing, because no layer lies above M9.
The clock figures use placement parasitics, not extraction, and the engine
figures come from a tree without repair.
