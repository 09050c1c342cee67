=========================================
E1: Engine Clock Tree Against the Slices
=========================================

1. Cause and Fix
================

The slice registers are clocked about 277 ps after the slice's clock pin at
SS (the mean of the clock tree paths in its Liberty view). The engine's own
registers, 138 clock gates and the eight slice pins share one clock. Three
trials on the slice's clock-tree views (``views_cts``) gave the structure
that the flow now uses.

* With the slices on the tree as macros, the builder balanced them by their
  internal latency and put the clock gates on the same macro tree. Every
  gated band register (the stations' 4,608 entry registers) was then clocked
  about 250 ps early, and hold repair stopped at its buffer limit
  (RSZ-0060) with -123 ps left on 5,783 endpoints.
* With the slices taken off the net before the tree, the builder ran for
  more than 15 minutes on the first level of the band's register H-tree and
  was stopped, with and without obstruction awareness. The same happened
  with the slices on the net and their clock tree paths removed, as long as
  insertion delays were on.
* With insertion delays off, the tree took 16 s. The gated registers then
  came one gate and one subtree (about 90 ps) after the ungated ones.

The flow now builds the tree without insertion delays on slice views that
have no clock tree paths (scripts/strip_tree_paths.py), then, in
flow/pct_engine/clock.tcl, moves the slice pins to a balanced trunk of their
own (root, repeater, middle, two halves, four column buffers), delays every
group of ungated registers at its root until both kinds meet, and delays
the band's tree at its root until its registers are clocked no earlier than
the slice registers. Hold repair is then allowed 40% buffers.

2. What Was Run
===============

``do-cts`` of the flow on variant ``trial``, and the same steps in a
session of their own that stopped before repair, to read the clock paths.

3. Results
==========

The balancing steps of the last trial, at SS with placement parasitics::

    Ungated registers 420.5 ps, gated registers 511.8 ps, 0 delay stages.
    Ungated registers 495.0 ps, gated registers 493.3 ps, 2 delay stages.
    Band registers 493.7 ps, slice registers 626.9 ps, 0 delay buffers.
    Band registers 613.3 ps, slice registers 619.8 ps, 5 delay buffers.

After repair the trial met setup (+5.3 ps) and hold (+5.0 ps, 4,550 hold
buffers). Its global route then stopped with DRT-0073, no access point for
``cfg_bank[0]`` of every slice, because the slices stood 24 nm off the
engine's M5 tracks. The engine floorplan now moves each slice east onto
them, and the outline allows four track pitches for it.

4. Not Checked
==============

The band's clock insertion is long (about 610 ps at SS), which costs
on-chip variation on every path whose clock paths part early. The spread
inside the gated and the ungated groups is left to hold repair.
