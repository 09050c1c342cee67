==========================================================
P3: Slice Placement after the Rank, Scan and Intake Fixes
==========================================================

1. Cause and Fix
================

Run P1 placed the slice at -25.0 ps. Every path within 30 ps of the limit
was sorted into families by start and end register. Three of them ended in a
wide select or an enable that a register could take out of the cycle
without changing any result.

==========================================  ===========  =====================================
Family (start to end)                       P1 worst ps  Change
==========================================  ===========  =====================================
``stage3_sum`` to ``rank_index``            -25.0        final add registered in stage 4
``low_count`` to the found index            -2.4         low borrow registered beside the
                                                         difference, select moved after them
``row_first_pass`` to ``count``             6.1          count enable registered per bank
==========================================  ===========  =====================================

The multiplier's three-operand add mapped to a ripple chain of about 17
majority cells and then fanned out to the rank registers of all eight banks.
It now ends in its own register, so the last rank is written at edge 13
instead of 12 and the pass-1 rank count in the sequencer is 13. With the
count left at 12, the rank-before-scan assertion in ``pct_slice`` fails in
the ``workload`` run. The scan and intake changes keep every latency.

2. What Was Run
===============

``make slice-place`` at four threads on commit c90ad07, and before it on
commit 76843fe, which gave the P1 figures again to the last digit. Timing is
at SS with placement parasitics and an ideal clock. The path families come
from ``find_timing_paths`` on ``3_place.odb`` with the same Liberty files,
``constraints/pct_slice.sdc`` and ``estimate_parasitics -placement``, at a
slack limit of 30 ps, then 250 ps. ``make sim`` passed every run, and
``signoff run signoff/pct_engine.toml -j 4 --only lock,design,bench`` passed
with ``bench_batch_cycles=2682``. The mutant check (``--only mutants``)
passed with 27 of 30 mutants caught, 19 of 20 in control.

3. Results
==========

The placed figures, from ``3_place_summary.rpt``::

    setup WNS (ps)               11.3
    setup TNS (ps)               0.0
    hold WNS, ideal clock (ps)   -6.6
    core (um)                    141.048 x 94.230
    utilization (%)              49.4
    cells L (%)                  24.1
    global route overflow        0

The table compares the two runs of the slice.

=============================  =========  =========
Figure                         P1         P3
=============================  =========  =========
Setup WNS (ps)                 -25.0      11.3
Setup TNS (ps)                 -291.2     0.0
Hold WNS, ideal (ps)           -2.5       -6.6
Cells after synthesis          27,982     27,772
Flops placed                   4,775      4,819
Cell area (um2)                4,275.1    4,251.2
Worst rank add path (ps)       -25.0      70.4
Worst found index path (ps)    -2.4       28.6
Worst count path (ps)          6.1        40.4
``batch_cycles``, N = 2,048    2,681      2,682
=============================  =========  =========

The ``batch_cycles`` figures come from the ``workload`` run on the RTL of
commit 76843fe and of commit c90ad07.

The worst path is now the bank pipeline's update loop, from
``take_forward2`` through the forward select and the 32-bit incrementer to
the register file's write data (``wdata_in[63]``), at 11.3 ps. The loop must
count one row per cycle, so it has no cheap pipeline cut. The other families
below 30 ps are also loops or ports, as listed below.

* The scan's pair compare and subtract, from ``remaining`` to ``found_word``
  (shown as ``update_bucket``) at 15.9 ps and from ``remaining`` to itself at
  26.1 ps.
* The input budget of the reset port, from ``rst_n`` to ``sta_idle`` at
  18.7 ps.
* The update loop again, from ``take_forward2`` to ``forward1_data`` at
  26.2 ps.

4. Not Checked
==============

Hold was not repaired and the clock is ideal. Hold with an ideal clock moved
from -2.5 ps to -6.6 ps. The outline script sized the core from the new
netlist, 0.108 um narrower than in P1, although the specification fixes the
outline after the first synthesis. The slice views and the engine were not
rebuilt, so run P2 still rests on the P1 slice.
