==========================================
E5: Engine Trial on the Run S6 Slice Views
==========================================

1. Purpose
==========

Run E5 built the engine on the views of run S6 with the flow changes made
since run E4, to read their effect at the tree and at global route while the
slice was fixed again. It was ended during detailed routing, when the views
of run S7 were ready, and has no final database or sign-off run.

2. Changes since E4
===================

* The slice views come from the fixed outline (136.836 x 89.640 um), so the
  floorplan gave a core of 563.760 x 222.210 um and a die of 565.920 x
  224.370 um (126,975 um2, goal 128,000 um2)::

      [INFO FLW-0932] Slice 136.836 x 89.640 um, channel 5.400 um, band 42.930 um, core 563.760 x 222.210 um.

* The repair at placement and after global route holds nets to 24 loads and
  0.290 ns (flow/common/repair_limits.tcl). At placement it split 347 nets
  over the fanout limit::

      [INFO RSZ-0035] Found 347 fanout violations.
      [INFO RSZ-0038] Inserted 1008 buffers in 404 nets.

* The band's scan chains are stitched again in the order of the built tree
  before timing repair (flow/pct_engine/clock.tcl)::

      [INFO FLW-0954] dft_so[1]: 1643 flops on 328 leaf nets, 1460 leaf changes before and 327 after, 4320 um before and 10583 um after, 0 buffers removed.

3. Results
==========

The buffer counts below come from scripts/count_buffers.tcl on the saved
databases of each run (placement parasitics at the tree stage, a fresh
global route at the global-route stage).

===============================  ========  ========  ========  ========
Figure                           E4 tree   E5 tree   E4 GRT    E5 GRT
===============================  ========  ========  ========  ========
cells                            39,290    36,377    40,680    36,810
balance buffers                  1,007     874       1,007     874
hold buffers                     5,297     1,624     6,532     1,831
hold buffers ending on SI pins   3,896     124       5,109     232
setup WNS at SS (ps)             2.5       -14.1     8.6       -48.6
hold WNS at FF (ps)              4.8       5.1       5.6       5.8
overflow                                             0         0
===============================  ========  ========  ========  ========

The setup figures are those of each stage's report. At global route the
three worst paths run from ``dft_si[16]`` to ``dft_si[19]`` into
``u_slice3`` (-48.6 ps), which the engine SDC then still timed for setup in
``func`` at 1 GHz, although scan data is taken only in shift. The next
worst was ``in_data[248]`` into the decoder's error code (-10.3 ps).

4. Not Checked
==============

Detailed routing, the ECO, the final database and every sign-off check.
