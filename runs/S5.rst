====================================
S5: Slice Sign-off on Rebuilt Final
====================================

1. Cause and Fix
================

The ECO stage gained a time limit and the final report now reads the SPEF
for each corner, so the slice's ECO, final, view and hand-off stages ran
again from its routed database. They gave the same two swaps and views
whose Liberty, with the clock tree paths stripped, is byte for byte that of
run S4. The GDS is a new file, however, and the engine's ``levels`` check
accepts a slice GDS only when a slice run of its own has judged it. Run S5
is that run.

2. What Was Run
===============

``make slice-handoff``, then ``signoff run signoff/pct_slice.toml -j 4
--record``. The summary is in S5/signoff_pct_slice.txt.

3. Results
==========

SIGNOFF PASS with 27 checks, and every figure in runs/signoff.csv equal to
that of run S4: setup +30.7 ps at SS, hold +4.1 ps at FF, 64.8 mW. The
flow's final report now gives +4.1 ps for hold at FF as well::

    [INFO FLW-0972] After 2 swaps: setup WNS 26.3 ps, hold WNS 4.1 ps.
    hold WNS fast (ps)             4.1

The clock report on the final database with its SPEF::

    registers                     4321     229.8     263.3     285.7      55.9
    macro clock pins                14     297.9     304.6     309.5      11.6
    Port registers: at most 20.0 ps from the registers' mean of 263.3 ps

4. Not Checked
==============

Nothing beyond what run S4 left out.
