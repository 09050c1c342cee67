======================================
E2: Engine on Seven-Bank Slices to GDS
======================================

1. Cause and Fix
================

The engine was rebuilt on the routed slice's views, with the clock scheme of
run E1 and the slices moved onto the engine's M5 tracks. It is the first
engine run past placement.

2. What Was Run
===============

``make engine-final`` at four threads, detailed routing at ten, on the
commits up to the one that adds this record. The slice views were written
from the slice database before the ECO patch fix of run P5. The later views
differ from them only in the slice's extracted parasitics, and the stages
after global routing read the later ones.

3. Results
==========

The stage summaries (flow/common/report_stage.tcl, slow and fast corner)::

    stage       setup slow  hold fast  overflow  cells
    4_cts        -8.1 ps     +4.9 ps             37,409
    5_1_grt     -11.2 ps     +0.9 ps   0         37,757

Hold repair after the tree added 4,303 buffers and global routing 306 more.
Detailed routing took five iterations (16,890, 3,057, 2,281, 66 and 5
violations) and ended with 0. On the extracted routed database the ECO stage
started from::

    [INFO FLW-0970] Before the change: setup WNS 2.4 ps, hold WNS -6.4 ps.

The ECO stage, the final stage and the sign-off run were run later on a
copy of this run's routed database (flow variant ``e2``), with the flow
commands of flow/pct_engine.mk run by hand and the ECO stage's time limit in
place. The ECO made 122 swaps::

    [INFO FLW-0972] After 122 swaps: setup WNS 2.4 ps, hold WNS 0.8 ps.

``signoff run signoff/pct_engine.toml -D variant=e2`` (not recorded) then
found these failures, besides pending rows under which nothing failed:

==========  ==========================================================
Check       Failure
==========  ==========================================================
slack       hold at FF -0.9 ps, ``in_data[249]`` to ``u_decoder/beat[249]``
clocks      port skew 50.5 ps against 50 ps, one of 345 port registers
electrical  67 pins over 0.320 ns at SS, 154 at FF, all on scan enable
            nets, worst 0.380 ns
ir          VDD drop 2.12% against 1%, all on the band's top VDD rail
structure   20 constant record bits not listed
==========  ==========================================================

Setup passed in both modes. The engine's scan shift simulation passed on
the final netlist (36 chains, 41,140 flops, 1,514 s). Flat timing
(``make flat-timing``) on the final netlists and SPEF of runs S4 and E2::

    mode   cor clock         setup WNS    setup TNS     hold WNS
    func   ss  propagated       -128.9       -128.9         12.0
    shift  ss  propagated       4541.3          0.0         23.6
    func   ff  propagated            -            -         -4.7
    shift  ff  propagated            -            -         -4.7

The setup miss is the scan-in net from ``dft_si[14]`` to ``u_slice2``: the
slice views set no transition limit on their inputs, so the engine left the
net unbuffered (8.5 kohm) and it reached the slice pin at 1.27 ns. The hold
misses (ten endpoints, worst -4.7 ps) are station row registers into the
slice row registers of ``u_slice2`` and ``u_slice6``, which the band clocked
97 ps before the slice registers.

Run E4 carries the fixes for each: the register balance of run E3, a
transition limit at the slice pins, slew, capacitance and hold margins in
the repair after global route, the M5 stripes extended over the band's top
rail, and the record bits listed as constant outputs.

4. Not Checked
==============

The routed layer check of the engine was not run on this run's data, and
the sign-off run was not recorded. The picture in runs/E2 is of the
clock-tree database, cells only. It shows the band's east end nearly empty,
because the stations of ``u_slice3`` and ``u_slice7`` are placed to the
west of their row ports (runs/P2.rst).
