==============================================
P2: Engine Placement after the in_ready Change
==============================================

1. Cause and Fix
================

Run P1 missed placed timing at the engine by 290 ps on one endpoint, the
``in_ready`` register. The beat type at the pins arrives with its 450 ps input
delay and then passed about twelve levels of logic, because synthesis merged
the pin-side stop decode with the phase and queue-room terms. The distributor
now loads two flops at the same edge, one with the stop decode from the pins
and one with the terms from the phase and the band, and ``in_ready`` is their
AND. Its value is the same in every cycle, and every testbench run passes.

2. What Was Run
===============

``make engine-place`` on commit 9af1c14, at four threads, with the slice views
of run P1. Timing is at SS with placement parasitics and an ideal clock.

3. Results
==========

The placed figures, from ``3_place_summary.rpt``::

    setup WNS (ps)                   41.0
    setup TNS (ps)                   0.0
    hold WNS, ideal clock (ps)       -0.7
    die (um)                         591.678 x 237.870
    band height (um)                 42.930
    band track use (%)               34.8
    global route overflow            0

The worst path is now the output path from ``ready_hold`` to the ``in_ready``
port, with 41 ps to spare against the 450 ps output budget.

=========================  ========  ========
Figure                     P1        P2
=========================  ========  ========
Setup WNS (ps)             -290.0    41.0
Setup TNS (ps)             -449.8    0.0
Hold WNS, ideal (ps)       -1.3      -0.7
Top cells placed           31,490    31,584
Band track use (%)         37.4      34.8
=========================  ========  ========

4. Not Checked
==============

The top units are placed without regions, because the global placer charges
the fixed slices' area to every region (GPL-0302) and then diverges
(GPL-0304). The stations of ``u_slice3`` and ``u_slice7`` are placed about
96 um west of their row ports, those of ``u_slice0`` and ``u_slice4`` about
57 um east, and the repeater at x = 167 um instead of about 295 um (picture in
the folder P2), so some row wires are longer than the floorplan intends. Timing meets with placement parasitics, but the
placement guides for the east stations must be corrected before routing.
Hold, the clock tree and the shift mode were not run.
