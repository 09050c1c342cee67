===================================
E3: Engine Register Balance Trial
===================================

1. Cause and Fix
================

In run E2 the band's registers spread over 124 ps at SS on the extracted
routed database, and sign-off found one port register 50.5 ps from the mean
against a limit of 50 ps. Only the ungated registers had been delayed, as a
group, to the gated registers' mean, so subtrees of unequal depth under the
138 clock gates kept their spread.

flow/pct_engine/clock.tcl now walks the tree from the root after the slice
trunk is built. A branch whose registers are all earlier than a fixed target
(the 99th percentile of the first arrivals) by more than 12 ps gets one
BUFx4 at its input, and on a leaf net the early registers share one buffer.
The walk repeats until no branch is early. When the balanced band is later
than the slice registers, the slice trunk is delayed after its root instead
of the band.

A first version took the target afresh in each round. Registers that
overshot it by up to one buffer (24 ps) raised the percentile, and the whole
band climbed from 536 to 789 ps in 16 rounds with 5,500 buffers. The target
is now fixed.

2. What Was Run
===============

The engine's tree stage and global route on a copy of run E2's placed
database (flow variant ``e3``), with the flow commands of flow/pct_engine.mk
run by hand, and ``scripts/report_clock.tcl`` on the tree database. Detailed
routing was started and stopped, since the same flow then ran in full as
run E4.

3. Results
==========

The balance rounds, SS, M5 clock wire estimate (log of the tree stage)::

    Band registers 387.0 to 535.9 ps, mean 489.3, target 532.3: 171 buffers added.
    ...
    Band registers 520.4 to 553.7 ps, mean 534.5, target 532.3: 0 buffers added.
    Band registers 582.4 ps, slice registers 574.3 ps, 2 delay buffers.

The table compares the tree databases of both runs with the clock report
(SS, the platform's wire estimate).

==============================  ==========  ==========
Figure                          E2          E3
==============================  ==========  ==========
Register arrival, min to max    631.7-809.8 693.9-757.3
Register skew                   178.1 ps    63.5 ps
Balance buffers                 2 stages    1,007
Hold buffers after the tree     4,303       5,297
Setup WNS after the tree        -8.1 ps     +2.5 ps
Hold WNS at FF after the tree   +4.9 ps     +4.8 ps
Setup WNS at global route       -11.2 ps    +9.6 ps
==============================  ==========  ==========

Of the hold buffers after the tree, 3,326 drive scan inputs (SI). The
chains are stitched by location before the tree, so neighbours in a chain
sit on different leaves, and the flow leaves the scan enable free so that
shift paths get hold repair.

4. Not Checked
==============

This trial was not routed, and its figures come from the flow's own
estimates only.
