==============================================================
R1: Release Run, ``make signoff`` on a Clean Checkout (S9, E7)
==============================================================

1. What Was Run
===============

Commit 7f927cc was cloned into an empty folder beside the working tree, with
build/ an empty link to a folder of its own, and ``make signoff`` was run
once in it (2026-12-24, 16:23 to 19:58 UTC, exit status 0). That one command:

* synthesized and built the slice to GDS (slice run S9), wrote its views in
  one session a corner and its hand-off set (``slice-handoff``);
* synthesized and built the engine to GDS on those views (engine run E7);
* ran ``signoff run signoff/pct_slice.toml -j 8 --record`` and ``signoff run
  signoff/pct_engine.toml -j 8 --record``;
* wrote the engine's hand-off set (``engine-handoff``);
* ran ``make scan-sim`` on both final databases, ``make reset-sim``, ``make
  check-layout``, ``make clock-report`` and ``make flat-inputs flat-timing``.

Summaries are in R1/: both sign-off consoles, the flat-timing excerpts
(``make flat-excerpt``: summary, boundary tables, worst paths), the own checks, and pictures of the final slice and of the engine with its top
units coloured.

Not run by that command: ``make ir-engine`` and the FF clock report, which
were run after it on its final databases in the same checkout; ``make
fanout-report``; ``make sim-large``; the mutant surveys of the README; CI,
which ran separately on commit 855b28a, whose flow and constraints equal
7f927cc's.

2. Changes Since S7 and E6
==========================

* ``rst_n`` enters the last gate of every AND chain that it takes to a slice
  register (flow/common/late_inputs.tcl, at the slice floorplan). The
  floorplan logged::

      [INFO FLW-0942] rst_n to row_ready$_DFF_P_/D: 2 AND levels to 1 (_45001_/D _45002_/D); 2 gates made, 0 removed
      [INFO FLW-0942] rst_n to sta_idle$_DFF_P_/D: 4 AND levels to 1 (_45001_/D _45002_/D _45005_/C _45013_/A); 4 gates made, 4 removed

  The clock delay step after the tree then found nothing to delay (``FLW-0926
  0 clock delay buffers``), where run S7 had delayed ``row_ready`` and
  ``sta_idle``.
* The scan inputs get the ten-cycle multicycle (setup 10, hold 9) in
  ``func`` at both levels in place of a setup false path, which had left
  them without a bound at the engine (32 crossings in run E6). Before this
  run, the command's ``crossings``, ``constrained``, ``exceptions`` and
  ``sdc`` checks were run on the database of run E6 with the new engine SDC,
  and passed.

3. Results
==========

Sign-off (summaries in R1/signoff_pct_slice.txt and
R1/signoff_pct_engine.txt)::

    SIGNOFF PASS pct_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN pct_engine (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The engine's one open item is the IR check, whose pending row (a ``tool:``
row) was tried again with version 1.6d of the command and reads as before::

    fail drop/VDD: 3.8787 % (at most 1), 27.2 mV at u_slice7 (496.242, 45.543)
    fail drop/VSS: 3.7924 % (at most 1), 26.5 mV at u_slice2 (353.97, 178.443)

====================================  ============  ============  ============  ============
Figure                                S7            S9            E6            E7
====================================  ============  ============  ============  ============
verdict                               FAIL          PASS          FAIL          OPEN (ir)
die (um2)                             12,266.0      12,266.0      126,975.5     126,975.5
utilization                           54.9%         55.0%         82.7%         82.7%
cells after routing                   31,763        31,937        36,596        36,718
setup at SS (ps)                      -3.8          +11.7         +8.2          +4.6
hold at FF (ps)                       +6.4          +4.6          +4.8          +1.7
hold at SS (ps)                       +17.5         +19.0         +22.1         +22.0
port registers from mean, SS (ps)     30.3          22.7          19.2          32.2
worst slew SS / FF (ns)               0.274/0.183   0.274/0.226   0.237/0.190   0.256/0.221
power (mW)                            64.8          64.8          532.5         532.9
IR drop, command (VDD)                1.09%         1.16%         3.88%         3.88%
====================================  ============  ============  ============  ============

* Slice: the ``rst_n`` endpoints are no longer the worst; the worst setup
  path at SS is internal. The ECO stage made 6 Vt swaps (setup 15.9 ps,
  hold 2.7 to 4.5 ps in the flow's own constraints).
* Engine: the hold buffers reported by the repair after the tree (1,603)
  and after global route (120) are 1,723, against 1,560 in E6. The ECO stage
  made 18 Vt swaps, from setup -5.4 to +4.6 ps in the flow's constraints.
  The band's tree delay rounds logged ``FLW-0953`` from 390.4 to 525.1 ps at
  the earliest register, against a target of 538.1 ps.

Own checks of the same run (R1/checks.txt): the scan shift simulation
passes on both final databases (slice 4 chains, engine 36 chains, 41,140
flops); the reset simulation passes (``in_ready`` first 1 at E + 142, 1,247
checks, 0 faults); every layout check passes at both levels (slice
utilization 55.0%, channels 5.388 to 5.436 um, 0.0% SLVT); the clock report
gives engine registers at 588.6 to 641.7 ps at SS with port registers within
33.7 ps of the mean, and slice port registers within 23.4 ps. After ``make
signoff``, on the same databases: ``make ir-engine`` reads VDD 0.66% (4.61 mV
at ``u_slice6``) and VSS 0.64% (4.51 mV at ``u_slice5``), and the FF clock
report engine registers at 361.4 to 403.3 ps. ``make handoff`` run after it
found both hand-off sets current and rebuilt nothing.

Flat timing on the final netlists and SPEF (R1/flat_summary.txt)::

    mode   cor clock         setup WNS    setup TNS     hold WNS
    func   ss  propagated          4.6          0.0         19.0
    shift  ss  propagated       4565.9          0.0         22.0
    func   ff  propagated            -            -          1.7
    shift  ff  propagated            -            -          6.5

Every slack target is met. The boundary table leaves one group outside the
rebudgeted slice set::

    result_in   max      545.3  u_slice3  func   ss      500.0     -45.3  u_slice3/res_bank[2]

``u_slice7`` reads 543.4 ps on the same pin. At the engine level the path
from ``u_distributor/u_repeater/request_bank_out[2]`` ends at the slice
view's setup arc (44.0 ps after the slice's ``clk`` pin) with 223.6 ps of
slack at SS, so repair left an INVx4 driving 27.6 fF and a 135.9 ps slew
at the first buffer on its way east. The slice's own paths from
``res_bank`` absorb the 45 ps, so flat setup holds. The fix is a flow
constraint at the engine that holds paths into slice input pins to the
slice budgets, and an engine rebuild; neither was made.


4. Identical Build
==================

The same flow ran first on commit e5c335c, whose build inputs equal
7f927cc's and whose pending list lacked the engine's IR row. Its slice
netlist and DEF and its engine netlist and DEF are byte for byte those of
runs S9 and E7. Its figures were read ahead of the release run and are not quoted here. ``make ir-engine`` and
the FF clock report gave the same figures on both builds.
