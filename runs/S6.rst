=================================================
S6: Slice on the Fixed Outline and the Rebudget
=================================================

1. Cause and Fix
================

Run S5 routed at 53.0% on a core sized from the netlist with 16% growth,
and its die of 12,521.9 um2 was over the outline goal of 12,300 um2. The
core was fixed from S5's routed area (specification, section 10.1), the
slice budgets were rebudgeted from the flat timing of runs S5 and E4
(section 11.2), and the repair at placement and after global route now
holds every net to 24 loads and 0.290 ns.

The first attempt used a core of 133.110 x 88.560 um (328 rows). Detailed
routing stopped in the channels of the two western macro pairs::

    [ERROR DRT-0255] Maze Route cannot find path of net g_bank\[0\].u_pipe.ram_data\[14\]
    in worker of routeBox ( 7980 55860 ) ( 11970 59850 ).

The macros stand flush with the core's north edge, so their M4 pins moved
with the core height. At 328 rows they lay half an M4 track (0.024 um) off
the tracks on which they sat in run S5. The core was then set to 324 rows
(87.480 um) and 2,494 sites (134.676 um), which keeps every macro in the
track phase of run S5. This run routed with 0 violations.

2. What Was Run
===============

``make slice-abstract``, then ``signoff run signoff/pct_slice.toml -j 4
--record``. The summary is in S6/signoff_pct_slice.txt.

3. Results
==========

SIGNOFF FAIL, 25 checks passed. The outline goal passes (12,266.0 um2), so
its pending row is removed. Three checks fail::

    fail setup/func/SS: -0.03156 ns (at least 0), rst_n to sta_idle$_DFF_P_/D; 2 of 9659 endpoints miss
    fail hold/func/FF: -0.020595 ns (at least 0), dft_si[1] to u_group_state.code[118]$_DFFE_PP_/SI; 4 of 9659 endpoints miss
    fail slew/func/TT: 90.667 ps (at most 60), g_bank[5].u_pipe.row_write$_SDFF_PN0_/CLK; 1 of 4321 pins over

* Setup. The control inputs now carry 735 ps outside, and ``rst_n``
  reaches ``sta_idle`` and ``row_ready`` through four AND levels (214 ps at
  global route). The reference register that the budgets count from is
  31 ps later than the mean at SS, so the repair had 210 ps and could not
  close it.
* Hold. The scan inputs now carry -30 ps on the hold side. At FF the first
  flop of each chain needed about 50 ps more delay than it had, and the
  repair stopped at three hold buffers, because the flow timed the same
  path for setup at 1 GHz with 755 ps outside and had only 37 ps left there.
  Scan data is taken only in shift, at 100 MHz.
* Clock slew. The tree left one register on a branch net, which the macro
  clock buffers of banks 4 to 6 also load with wires of 36 um.

=======================  ==========  ==========
Figure                   S5          S6
=======================  ==========  ==========
die (um2)                12,521.9    12,266.0
utilization              53.0%       55.1%
setup at SS (ps)         +30.7       -31.6
hold at FF (ps)          +4.1        -20.6
worst clock pin slew TT  within 60   90.7 ps
IR drop                  0.90%       1.10%
power (mW)               64.8        64.8
=======================  ==========  ==========

4. Fixes for the Next Run
=========================

* Scan inputs. In ``func`` the scan enable is held at 0, so every scan flop
  takes D and the scan inputs change no register. Their setup is not timed
  in ``func`` (hold is), and in the flow they get the ten cycles of a shift
  period, as ``dft_se`` and ``dft_tm`` already did. The same holds in the
  engine SDC.
* Late inputs. After the tree, a register that misses setup from an input
  port is clocked one BUFx4 later, as long as it stays within 40 ps of the
  mean at every corner (the port register limit is 50 ps). On the tree of
  this run that gave ``sta_idle`` 23 ps and ``row_ready`` 23 ps.
* Clock slew. Registers on a branch net that also feeds macro clock
  buffers move to the nearest leaf below that branch.

5. Not Checked
==============

The utilization is 55.1%, not the 54% aimed at. The cells grew by 16.2%
from the scan netlist, against 13.3% in run S5, with 7,775 buffers against
5,743 after the new budgets and the fanout limit. The fixed outline was not
changed again.
