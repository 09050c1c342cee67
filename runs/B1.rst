==========================================
B1: Testbench and RTL at BANKS = 6 to 12
==========================================

1. Cause and Fix
================

With ``BANKS`` = 7 the RTL was right and the testbench's own model was
wrong. The model keeps one key list per group in ``model_keys``, an array of
``GROUPS`` queues. Verilator 5.046 handles ``push_back`` on an element of a
queue array whose size is not a power of two by pushing into a temporary and
then assigning the temporary to the element, so every push in a beat replaced
the list of its group with the keys pushed so far in that beat. At 64 groups
the index is masked and the element is used directly, which is why the fault
showed only at 56 groups. The first records of the ``mapping`` run show it,
with the key of group 2 expected for group 8::

    BENCH FAIL test mapping cycle 1070: record 9: got RESULT group 8 key
    0810a145 function 0 (100000080810a145), expected RESULT group 8 key
    024229e3 function 0 (10000008024229e3)

The array is now sized by the whole 7-bit group field (128 entries), and the
testbench self-test pushes one key into every group's list and checks that
each holds exactly that key. With the old declaration at ``BANKS`` = 7 the
self-test fails at cycle 0 with "bench key list of group 1 holds 2 keys after
one push".

With the model fixed, ``BANKS`` = 9 and 12 stopped on the slice assertion that
every rank is loaded before the scan starts (pct_slice.sv, line 238, at
702 ns for 9 banks and 708 ns for 12). The sequencer waited a fixed 12 cycles for the rank step, but the
multiplier issues one bank a cycle and the last rank is written ``BANKS`` + 4
edges after the pulse. The wait is now ``BANKS`` + 4, which is unchanged at
the default of 8.

The testbench also used group 9 x s for slice s, groups 56 to 63 for the last
bank and ``GROUPS`` + g for out-of-range groups. These lost their purpose at
other bank counts, and they now follow ``BANKS``. The Python model reads
``BANKS`` and ``SLICES`` from rtl/pct_pkg.sv.

2. What Was Run
===============

For each ``BANKS`` value, set in rtl/pct_pkg.sv, ``make model-test`` and
``make sim`` were run, the latter in its own simulation folder
(``SIM_DIR=build/sim_bN``), and ``+test=workload`` was repeated for its
figures. ``signoff run signoff/pct_engine.toml -j 4 --only lock,design,bench``
was run once with ``BANKS`` = 7.

3. Results
==========

The results per bank count are listed below. Every count passes all 28
model tests and all 8 testbench runs. The ratio is ``batch_cycles`` / (N + 560)
with N = 2,048, against the limit of 1.05 (2,738 cycles).

=======  ============  ===============  ======
BANKS    Bench runs    batch_cycles     Ratio
=======  ============  ===============  ======
6        8 of 8        2,668            1.023
7        8 of 8        2,672            1.025
8        8 of 8        2,681            1.028
9        8 of 8        2,694            1.033
10       8 of 8        2,728            1.046
11       8 of 8        2,707            1.038
12       8 of 8        2,718            1.042
=======  ============  ===============  ======

The sign-off run at 7 banks gave::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 6 s
    PASS  bench        11 of 11 items passed, 26 s
    figures: bench_batch_cycles=2672 bench_batch_rows=2048

Before the fixes, the table reads as follows.

=======  ===========================================================
BANKS    Result before
=======  ===========================================================
7        ``workload`` and ``mapping`` fail from the first record on
9, 12    ``workload`` stops on the rank assertion
6, 8     8 of 8
=======  ===========================================================

The workload figure is not monotonic in ``BANKS``, because the random group
draw changes with ``GROUPS`` and so do the queue stalls. At 10 banks it lies
10 cycles inside the limit.

4. Not Checked
==============

Only the engine-level testbench and the model were run at the other bank
counts. The slice-level sign-off bench, the mutants and every flow step ran
at 8 banks only. The slice floorplan script and scripts/check_floorplan.tcl
accept only an even number of macros, so an odd ``BANKS`` cannot be placed
without a floorplan change. The outline script derives the core from the
netlist and needs no change. The floorplan sections of the specification
(estimates, macro pairs, band nets) are written for 8 banks.

Both points were settled after this run. Commit fe0b754 places an odd last
bank alone at the east edge with its own channel, which the outline script
now counts as well, and commit 682ad52 sets
``BANKS`` to 7 with a pass-1 rank wait of ``BANKS`` + 5 (run P3), for which
the specification now gives the figures.
