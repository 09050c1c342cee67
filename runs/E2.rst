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

The ECO stage had not finished when this record was written, so the run has
no final database, GDS or engine sign-off run yet.

The clock report on the clock-tree database (SS, placement estimate)::

    Sinks                         Pins    Min ps   Mean ps    Max ps   Skew ps
    registers                     6572     631.7     707.5     809.8     178.1
    macro clock pins                 8     483.9     485.1     486.1       2.2
    input port registers           306     483.9     698.6     807.6     323.7
    output port registers           58     483.9     663.5     732.6     248.7

The slice pins are reached at 485 ps, so the slice registers are clocked at
about 762 ps, near the band's mean of 708 ps, but the band's registers
spread over 178 ps. The port registers' spread is far beyond what sign-off
allows at the ports.

4. Not Checked
==============

The engine's sign-off run, flat timing across both levels, the scan shift
simulation of the engine's final netlist and the routed layer check of the
engine were not run on this run's data. The picture in runs/E2 is of the
clock-tree database, cells only. It shows the band's east end nearly empty,
because the stations of ``u_slice3`` and ``u_slice7`` are placed to the
west of their row ports (runs/P2.rst).
