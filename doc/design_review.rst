===========================
Ashwell-PCT Design Review
===========================


1. Findings
===========

The architecture was checked by working concrete cases through it and
recomputing its budgets. The faults found are listed below with the fix and
the testbench run (``+test=NAME``) or flow run that covers each. Rows S1 to
S3 come from the review of the revised architecture, row A1 from the
change to seven banks per slice, and rows F1 to F3 from the flat timing and
the first engine runs to GDS.

.. list-table::
   :header-rows: 1
   :widths: 5 8 34 30 23

   * - ID
     - Severity
     - Failing case
     - Fix or reason
     - Covered by
   * - R1
     - high
     - Buckets 0x40 and 0x41 share word 0x20. Two cycles apart, the second
       row reads the word at the edge that writes the first, gets X, and
       bucket matching misses it, so a count is lost.
     - Forwarding compares the word address (bucket bits 7 to 1) at
       distances 1 and 2 and passes whole 64-bit words. The read-during-write
       result is never used.
     - ``review`` (same word at distances 1, 2 and 3, macro model returns X
       on a collision), ``random``
   * - R2
     - high
     - With ``in_ready`` registered from the phase alone, it is still 1 in
       the cycle after PASS_END. The next pass's first beat is then counted
       in the pass that has ended (n = 6 instead of 5, wrong median).
     - The next state of ``in_ready`` is decoded from the pin register.
       Accepting PASS_END or CFG_END clears it at the same edge.
     - ``review`` (beat in the cycle after PASS_END and CFG_END)
   * - R3
     - high
     - A registered ``res_ready`` reports a stall a cycle late. Ready 0, 1,
       0, 1, 1 delivers R0, R1, R1. The slice result port had the same fault.
     - ``res_ready`` drives only the load enables of a two-entry output
       buffer. The slice result port answers a request at a fixed latency,
       and the collector requests only with an answer slot free.
     - ``random`` (random ``res_ready``), ``review`` (alternating)
   * - R4
     - medium
     - The pass-1 scan compares word 0 about nine cycles after the release,
       but the single multiplier has bank 7's rank only after twelve, so
       bank 7 uses the previous batch's rank.
     - Pass 1 has its own fixed count, T\ :sub:`rank` = ``BANKS`` + 5 cycles
       longer (12 at seven banks, specification section 7.3), for one
       multiplier start per bank and the multiplier latency.
     - ``mapping`` (last bank's ranks changed between batches), RTL
       assertion that every rank is loaded before the first compare
   * - R5
     - medium
     - The batch figure also counts the packet, the rank step and the
       records on top of 4 x (N/4 + 140), and the goal ignored them.
     - Figure defined exactly. The derived ratio to N + 560 is 1.039 at
       N = 2048 against the limit of 1.05 (specification, section 7.4).
     - ``workload``
   * - R6
     - medium
     - The slice reset had more stages than the top's, so the clear start
       reached slices still in reset and the next batch counted on old
       contents.
     - Three reset stages at both levels. The clear sweep starts only when
       every slice reports ``sta_idle``.
     - ``reset`` (reset in mid-pass, then a batch that fails on stale
       counts), four-state reset simulation
   * - R7
     - medium
     - ``in_ready`` stays 1 for two edges after ``rst_n`` is sampled low,
       and one beat is accepted while the decoder is in reset.
     - The ``in_ready`` register is cleared from reset stage 1. The
       specification names the discarded beat and sets the minimum length
       at four edges.
     - ``reset`` (mid-pass, scan and result resets), ``reset_random``
       (minimum length from a random start state, in mid-traffic on both
       streams, access in the first cycle after reset), a check at every
       edge of each reset that ``in_ready`` and ``res_valid`` stay low
   * - R8
     - medium
     - Pin registers on ``dft_se`` and ``dft_tm`` join the chains, load
       chain data in shift and close clock gates on half the shift cycles.
     - ``clk``, ``dft_se`` and ``dft_tm`` are exempt from the pin registers
       and held by case analysis in each mode.
     - scan shift simulation of every chain at both levels, floorplan and
       scan check in CI
   * - R9
     - high
     - A 20 um band carries 590 to 680 nets on M4 and M6, 80 to 93% of its
       730 tracks before pin access and power, so global routing overflows.
     - Buses cut to the lane fields, one chained result bus and one common
       configuration bus. The band is sized at half the M4 and M6 tracks,
       473 nets in 35 um (specification, section 10.3).
     - engine placement run (zero global-route overflow)
   * - R10
     - medium
     - Eight upright macros with a 6 um channel each need 114.9 um in a
       113 um outline, and one bank's state needs a channel of 9 to 11 um.
     - Mirrored pairs share one 8 um channel that holds only the read data
       registers, write drivers and hold buffers. The rest of each bank sits
       below its pair.
     - slice placement run (zero overflow), floorplan check
   * - R11
     - medium
     - 26,000 cells in 2,300 um2 leave 0.048 um2 per gate, below the
       smallest cell, and 113 x 76 um reaches 59 to 67% after growth.
     - Outline from a flop-weighted estimate, about 122 x 81 um, then sized
       from each netlist. Run S5 routed at 53.0%, since the cells grew by
       13.3% and not the assumed 16%, so the core was fixed once more from
       S5's routed area at 134.676 x 87.480 um (specification, section
       10.1). Die derived in the specification, section 10.4.
     - slice runs S5 and S6 (utilization against 54%, outline goal)
   * - R12
     - medium
     - The beat crosses about 500 um of band in one cycle, which closes
       only with LVT cells (about 1,000 ps with RVT).
     - Band repeater register at edge 1 and queue write at edge 2. The count
       is still written at edge 7.
     - engine placement run (timing at SS), eight-edge RTL assertion
   * - S1
     - high
     - Four rows for one slice, then PASS_END in the next cycle. The lagging
       empty flags still show the queue empty, so the scan can start before
       the rows are written.
     - Settled in the specification (section 5.3). The marker is released
       only after the flag lag, with every stage empty. The same rule holds
       before the clear sweep of an aborted batch.
     - ``review`` (four pass-2 rows with digit 0 to one slice, marker next
       cycle), ``errors`` (abort, then a good batch)
   * - S2
     - medium
     - A host that rounds the percentile code up returns rank 2 for
       p = 0.1 with 10 rows, where the rank is 1.
     - Settled in the specification (section 2.2). 40-bit code with 39
       fraction bits, truncation by the host, exactness bounds stated, and a
       reference model that works from the decimal p.
     - ``review`` (p = 0.1 with 10 rows, p = 0.05 with 20 rows, truncated
       codes)
   * - S3
     - medium
     - An engine IR-drop run with only the top logic leaves out the slices'
       current, which flows through the M7 stacks to their M6 pins.
     - The engine's run counts each slice with its own run's power, which
       adds 3 mW to each register file's Liberty power (specification,
       section 10.5). The project's own IR check draws it at the slice's
       M6-to-M5 vias with the currents of the slice's own IR run, which put
       92% of it under the macro row. On the grid of release 1.1 (M7 every
       10.8 um) that reads 2.89% (VDD) and 3.08% (VSS); with M7 every
       2.7 um, 0.48% and 0.50% (run E13). The sign-off command draws the
       power at the centres of the slice's M6 pins, on the slice's centre
       column, and read 1.63% and 1.69% on run E13. The grid of run E14
       pairs its M7 and M9 straps on those columns: the command reads 0.81%
       and 0.77%, the own check 0.36% and 0.34%.
     - ``make ir-engine`` and ``make ir-engine-broken`` (M7 straps over one
       slice removed, or cut to one in eight), runs E12, E13 and E14;
       sign-off ``ir``, run E14
   * - A1
     - medium
     - With ``BANKS`` = 7 the slice floorplan script stops, because it
       accepts only an even macro count. Allowing an odd count is not
       enough. A bank without a partner still needs its pin edge on a
       channel for its read data registers, write drivers and hold buffers,
       and the outline's macro row must count four channels, not three, or
       the minimum core width comes out 8 um short of the row and its tap
       strip.
     - Banks 0 to 5 stay in mirrored pairs and bank 6 is placed alone, R0,
       flush with the east edge, with its own 8 um channel on its pin side
       (west). The outline counts (``BANKS`` + 1) div 2 channels, a row of
       90.52 um at seven banks (specification, section 10.2).
     - floorplan check in CI, which accepts exactly one single bank, at the
       east edge with a free channel on its pin side, and only for an odd
       count. It passed on the trial placement at seven banks.
   * - F1
     - medium
     - The slice budgets of 600 ps outside on the control, result and scan
       groups and 0 ps on the hold side did not hold in every placement. In
       the flat timing of runs S5 and E4 the eastern slices see their
       control inputs 707 ps and scan inputs 726 ps after the mean clock, and
       ``u_slice0`` a scan input 19.7 ps before it.
     - Budgets set once per group from the worst of the eight placements,
       25 ps beyond on the setup side and 10 ps on the hold side
       (specification, section 11.2). The flat run then takes the engine's
       budgets from the engine's own registers. Run R1 still left
       ``result_in`` 45.3 ps outside at ``u_slice3``, since the engine flow
       timed the slices only against their views; the flow now reads views
       whose input constraints are held to the budgets, and flat timing
       fails on a group outside them. Run E8 put ``result_in`` 116.4 ps
       inside, and ``result_out``, which those views didn't cover, 32.3 ps
       outside at ``u_slice4``. The views now hold the output groups too:
       run E9 puts every setup side inside (``result_out`` +31.6 ps), but
       its slice clock trunk routed about 47 ps slower to the western
       slices, and four hold sides fall outside there. With the trunk
       repeated every 48 um and a hold repair on the extracted routes,
       run E11 puts every group inside in all eight placements (closest
       ``control_in`` min +9.3 ps), and the release run R2, built from a
       clean checkout, repeats it: closed for runs E11 and R2.
     - slice run S6 on the rebudgeted set, flat timing on runs S6 and E5;
       flat timing of runs R1, E8, E9, E11 and R2 (runs/E8.rst,
       runs/E9.rst, runs/E11.rst, runs/R2.rst)
   * - F2
     - medium
     - Scan chains stitched by location before the clock tree join flops
       on distant leaves. With 5% derates below the divergence point, 3,326
       SI pins of the engine needed hold buffers in run E4.
     - The engine's chains are stitched again in the order of the built
       tree, before timing repair, keeping ports, members and lengths.
     - engine tree trial (136 SI hold buffers at the tree stage against
       3,896), run E5, scan shift simulation
   * - F3
     - medium
     - One scan enable branch of 87 loads in run E4 routed to 0.334 ns
       against the 0.320 ns limit, which a cell swap cannot mend.
     - The repair at placement and after global route holds every net to 24
       loads and 0.290 ns at both levels.
     - runs S6 and E5 (sign-off ``electrical``, ten largest-fanout nets in
       the run record)
