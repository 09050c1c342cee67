=================================================================
P5: Slice Scan Output Buffers and the Routed-Database ECO (S2-S4)
=================================================================

1. Cause and Fix
================

Sign-off run S1 found the four scan outputs wired straight to the chains'
last flops, which also drive logic (electrical, port_buffers). The scan
stitcher now adds a BUFx4 at a scan output port wherever no port buffer is
left on its tied net (flow/common/scan.tcl), and the slice was rebuilt from
its floorplan.

Sign-off run S2 on that rebuild failed one hold check by 1.6 ps at FF, from
``u_intake.row_digit[3]`` to ``raddr_in[2]`` of bank 4, with every other
check passing. The new ECO stage (flow/pct_slice/eco.tcl with
flow/common/eco_swap.tcl) times the routed database on its extracted
parasitics, read back for each corner, and swaps cells of the same
footprint between LVT and RVT, which keeps every wire::

    [INFO FLW-0970] Before the change: setup WNS 26.3 ps, hold WNS -1.6 ps.
    [INFO FLW-0971] Swapped u_intake.row_digit\[3\]$_DFF_P_ SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_R
    [INFO FLW-0971] Swapped u_intake.row_digit\[4\]$_DFF_P_ SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_R
    [INFO FLW-0972] After 2 swaps: setup WNS 26.3 ps, hold WNS 4.1 ps.

Its first version wrote the database from the session that had run the
extraction, which drops the router's patches. Run S3 then passed timing but
failed routing (8,150 Min_Area markers on M2 and 1,743 Corner_Spacing
markers on M3 among them) and lvs (220 shapes missing from the GDS). The
swaps are now applied to the routed database in a session of their own
(flow/common/eco_apply.tcl). Taken straight from the extractor, without a
read-back for each corner, the fast corner timed 19 ps short, which had
made the first trial swap 175 cells, clock buffers among them. Cells of the
clock tree are no longer swapped.

2. What Was Run
===============

``make slice-handoff`` and ``signoff run signoff/pct_slice.toml -j 4
--record`` after each change, at four threads.

3. Not Checked
==============

The ECO stage repairs only what a swap between threshold voltages can
repair. A miss that needs a new cell is left to the flow.
