==================================
P1: First Synthesis and Placement
==================================

1. What Was Run
===============

Both levels were synthesized at the SS corner and taken through global and
detailed placement with ``make slice-place``, ``make slice-abstract`` and
``make engine-place``, at four threads. The slice used the RTL of this landing
(BANKS = 8). The engine read the slice abstract written from the placed slice
(LEF, Liberty at SS and at FF, each corner in its own session), and the top
RTL as it stood before the last edits to the band stations and the sequencer
in this landing, so its figures are a close estimate of the landed RTL and
are to be repeated. Timing is at SS with placement parasitics, an ideal clock,
30 ps of setup uncertainty, 5% derates and 10% on the register file view.
Clock-tree synthesis, routing and the sign-off command's full run were not
run.

2. Slice
========

The slice synthesized to 27,982 cells (8 of them macros) and 4,775 flops,
against the estimate of 26,000 cells. The core was sized from the scan
netlist at 54% after 16% growth and came out at 141.156 x 94.230 um (1.5:1),
larger than the planned 122 x 81 um because of the flop count. The eight
register files stand upright on the north edge in four mirrored pairs, two
pairs flush west and two flush east, with 8 um channels between the halves
of each pair. All 142 ports are on the south edge, the row port at the
centre. Four scan chains of 1,193 or 1,194 flops were stitched by location.

The placed figures, from ``3_place_summary.rpt``::

    setup WNS (ps)               -25.0
    setup TNS (ps)               -291.2
    hold WNS, ideal clock (ps)   -2.5
    utilization (%)              49.5
    cells L (%)                  22.0
    cells SL (%)                 0.0
    global route overflow        0

The 24 failing endpoints are one path family, from the rank multiplier's last
carry-save stage (``u_rank_mul.stage3_sum``) to the rank registers in the group
state: the three-operand add ``stage3_sum + stage3_carry + carry_in`` maps to a
ripple chain of about 17 majority cells, then the ceiling and clamp select,
866 ps of logic. The fix is in the RTL, either a register after the add or a
split add, and the rank count in the sequencer grows by one cycle. The slack
is within the 50 ps allowed at this stage. The slice part of this run was
repeated in a clean clone at commit 9af1c14 by ``make ci`` and gave the same
cell count, outline and slack to the last digit.

3. Engine
=========

The top level synthesized to 31,742 cells and 6,579 flops, against the
estimate of 17,000 cells. The die is 586.062 x 231.660 um with a band of
38.34 um. At the busiest cut 522 nets cross the band, which uses 37.4% of
its 1,397 M4 and M6 tracks. Global routing reported no overflow.

::

    setup WNS (ps)                   -290.0
    setup TNS (ps)                   -449.8
    hold WNS, ideal clock (ps)       -1.3
    band track use (%)               37.4
    global route overflow            0

The worst path starts at ``in_data[248]`` (the beat type) with its 450 ps
input delay and ends at the ``in_ready`` register in the distributor, through
the next-state decode that closes ``in_ready`` at the edge that accepts a
marker or the last beat of a configuration packet. It arrives at 1,231 ps after about twelve levels
of logic in RVT cells: the type compare, then the phase and queue-credit terms
combined after it. The terms that come from registers must be combined a cycle
ahead, so that only the type compare and one gate lie between the pins and
``in_ready``. This is the next RTL change.

4. Pictures
===========

``pct_slice_placed.png`` and ``pct_engine_placed.png`` in the folder P1 show
the placed slice and the placed engine.

5. Not Checked
==============

Hold was not repaired and the clock is ideal. The shift mode was not timed
after placement. The engine figures rest on the slice's own Liberty view at
SS, which is an estimate until the slice is routed.
