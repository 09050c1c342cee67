===================================================
E6: Engine on the Run S7 Slice, to GDS and Sign-off
===================================================

1. Changes since E4
===================

The engine was rebuilt from synthesis on the views of run S7 (fixed slice
outline, rebudgeted slice constraints) with the flow changes of run E5
(runs/E5.rst): the fanout and slew limits of the repair, the scan chains
stitched again in tree order, no buffer removal after global route, and the
scan inputs' setup untimed in ``func`` and given ten cycles in the flow. It
ran ``make engine-final``, then ``signoff run signoff/pct_engine.toml -j 8
--record`` (summary in E6/signoff_pct_engine.txt), ``make scan-sim``,
``make flat-inputs flat-timing``, ``make check-layout``, ``make
clock-report``, ``make fanout-report`` and ``make ir-engine``.

2. Results
==========

The sign-off run ends SIGNOFF FAIL with 25 checks passed. Setup, hold,
clocks, electrical, DRC, LVS, routing and the outline goal pass::

    PASS  slack        30 of 30 items passed, 131 s
    FAIL  crossings    1 of 2 items passed, 111 s
            fail unlisted/func: 32 crossings with no [[crossing]] entry: dft_si[35] (asynchronous) to u_slice7.dft_si[3] (clk).
    FAIL  electrical   13 of 14 items passed, 130 s
            fail pending/*: nothing fails under the pending row pct_engine:electrical: remove the row
    OPEN  ir           0 of 2 items passed, 401 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail pct_slice: build/signoff/pct_slice/report.json says FAIL

* Electrical passes at every corner (worst 0.237 ns at SS, 0.190 ns at FF),
  so its pending row is removed. The ten largest-fanout nets of each level
  are in E6/fanout.txt, and those of runs S5 and E4 in
  E6/fanout_before_e4.txt: every repaired net now has at most 24 loads,
  where run E4 had scan enable nets of 91 to 100 loads at up to 0.309 ns.
* Crossings fails because the scan inputs' setup is no longer timed in
  ``func``, so the check finds them unbounded. A bound (``set_max_delay``)
  or a ``[[crossing]]`` entry for each is needed. It is listed in
  signoff/pending.
* Levels fails because the slice's own run S7 failed (setup -3.8 ps).
* IR stays open as a fault of the command's model. ``make ir-engine`` on this
  database reads VDD 0.66% (4.60 mV at ``u_slice6``) against 1.0%.

====================================  ============  ============
Figure                                E4            E6
====================================  ============  ============
die (um2)                             129,025.1     126,975.5
cells                                 40,680        36,596
hold buffers, tree and global route   6,532         1,560
setup at SS (ps)                      +5.2          +8.2
hold at FF (ps)                       +3.8          +4.8
worst slew at SS / FF (ns)            0.334/0.353   0.237/0.190
port registers from mean (ps)         28.2          19.2
power (mW)                            532.4         532.5
IR drop, command (VDD)                3.89%         3.88%
====================================  ============  ============

The hold buffers are those that the repair after the tree (1,435) and after
global route (125) reported inserting (RSZ-0032). The flow's ECO stage made
201 Vt swaps and its own final report read hold -8.9 ps at FF in the flow's
constraints, which leave ``dft_se``, ``dft_tm`` and ``dft_si`` free. The
sign-off run reads +4.8 ps in ``func`` and ``shift``.

Own checks on the final databases: the scan shift simulation passes (36
chains, 41,140 flops), every layout check passes at both levels, and the
clock report gives engine registers at 596.4 to 639.6 ps at SS with port
registers within 19.9 ps of the mean (E6/checks.txt).

3. Flat Timing
==============

Flat timing of the final netlists and SPEF of runs S7 and E6 meets every
target in both modes, with the engine budgets counted from the engine's own
registers (E6/flat_timing.txt)::

    mode   cor clock         setup WNS    setup TNS     hold WNS
    func   ss  propagated          8.2          0.0         17.7
    shift  ss  propagated       4562.0          0.0         25.9
    func   ff  propagated            -            -          4.8
    shift  ff  propagated            -            -          5.0

In the rebudget table every slice port group of all eight placements lies
within the rebudgeted set. The closest are the scan inputs' hold side
(-29.4 ps against -30 at ``u_slice0``, shift at FF), ``control_in`` min
(-2.6 against -5) and ``result_in`` max (486.0 against 500 at
``u_slice7``). The hold miss of runs S5 and E4 at ``dft_si[4]`` is gone.

4. Not Checked
==============

The engine was not signed off again after the crossing fix, which was not
made. Its hand-off views (``make handoff``) were not built from this run.
