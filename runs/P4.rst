=====================================================
P4: Slice at Seven Banks, First Run to GDS (Run S1)
=====================================================

1. Cause and Fix
================

The slice was set to seven banks, the count that the sizing rule gives
(25,594 cells at first synthesis against the estimate of 26,000, and 27,982
at eight banks). The floorplan script placed banks in pairs only and
stopped on an odd count, so the seventh bank now stands alone in R0 at the
east edge with a channel of its own on its pin side (finding A1 in
doc/design_review.rst).

The flow was taken past placement for the first time. After the clock tree
the macros first hung on a register leaf net, which loaded it with long
wires, so the macros were clocked 180 ps late at the slow corner and hold
repair failed at -133 ps. Each macro now gets a BUFx12 of its own at its
clock pins, fed from the net that drives the nearest register leaf buffer
(flow/pct_slice/clock.tcl). Hold repair then met its 10 ps margin with 876
buffers.

2. What Was Run
===============

``make slice-handoff`` on commit 682ad52 and its flow successors, at four
threads, then ``signoff run signoff/pct_slice.toml -j 6 --record``. A trial
of detailed routing at eight banks stopped with DRT-0255 (no path to eight
pins of banks 0 and 2). The seven-bank layout routed without that error and
was not traced further.

3. Results
==========

The stage summaries (flow/common/report_stage.tcl, slow and fast corner,
placement estimate, global routes, then the flow's extraction)::

    stage       setup slow  hold fast  overflow  utilization
    4_cts        +1.7 ps    -11.5 ps              53.1%
    5_1_grt      +5.3 ps     +6.3 ps   0          53.1%
    6_final     +27.7 ps     -1.8 ps              53.1%

Detailed routing ended with 0 violations. The sign-off run (S1) passed
every check except two. The scan outputs ``dft_so[3:0]`` met the chains'
last flops, which also drive logic, with no buffer between (electrical,
port_buffers), and ``record`` wrote runs/signoff.csv for the first time.
Its figures: setup slack +29.4 ps at SS, hold slack +1.4 ps at FF, 24,265
logic cells, 64.8 mW on the workload, IR drop 0.96%, 0 DRC violations,
clock skew 43 ps, port skew 21 ps.

4. Not Checked
==============

Every sign-off check ran. The register file's Liberty is typical only, so
its paths and power are estimates, as the sign-off notes say.
