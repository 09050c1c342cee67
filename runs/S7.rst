====================================================
S7: Slice with the Scan and Late-Input Fixes of S6
====================================================

1. Cause and Fix
================

Run S6 failed on setup from ``rst_n``, on hold from the scan inputs and on
one clock pin's slew (runs/S6.rst). This run adds the three fixes listed
there: scan-input setup untimed in ``func`` and given ten cycles in the
flow, one clock delay buffer on registers that miss setup from an input port
while within 40 ps of the mean, and registers moved off branch nets that
also feed macro clock buffers. The tree step logged::

    [INFO FLW-0927] g_bank\[5\].u_pipe.row_write$_SDFF_PN0_ moved from clknet_4_13_0_clk_regs to clknet_leaf_29_clk_regs
    [INFO FLW-0925] row_ready$_DFF_P_ clock delayed by clkskew_row_ready_DFF_P__0, setup slack -13.4 to 9.4 ps
    [INFO FLW-0925] sta_idle$_DFF_P_ clock delayed by clkskew_sta_idle_DFF_P__0, setup slack -84.4 to -61.4 ps

2. What Was Run
===============

``make slice-abstract``, then ``signoff run signoff/pct_slice.toml -j 4
--record`` (summary in S7/signoff_pct_slice.txt). The engine of run E6 was
built on these views.

3. Results
==========

SIGNOFF FAIL with 27 checks passed. Hold, clocks and the outline goal now
pass. One setup endpoint still misses::

    fail setup/func/SS: -0.003796 ns (at least 0), rst_n to sta_idle$_DFF_P_/D; 1 of 9655 endpoints miss

==========================  ==========  ==========  ==========
Figure                      S5          S6          S7
==========================  ==========  ==========  ==========
die (um2)                   12,521.9    12,266.0    12,266.0
utilization                 53.0%       55.1%       54.9%
setup at SS (ps)            +30.7       -31.6       -3.8
hold at FF (ps)             +4.1        -20.6       +6.4
port registers from mean    20.0 ps     18.7 ps     30.3 ps
==========================  ==========  ==========  ==========

The utilization (54.9%) and the port registers' distance from the mean
(30.8 ps, 30.3 ps in the sign-off run) are from ``make check-layout`` and
``make clock-report`` on this
database. After detailed routing the ECO stage had no Vt swap left on the
``rst_n`` path, whose cells are all LVT. A further ECO pass, which makes the
clock delay buffer of a failing register RVT, was added and run again on the
same routed database (run S8), and found no swap.

4. Not Checked
==============

Flat timing on these views is in runs/E6.rst. The ``rst_n`` path needs a
shorter AND tree (``rst_n`` at the last gate) or a second clock delay step,
and neither was tried.
