# Ashwell-PCT engine

Ashwell-PCT is the grouped exact-percentile engine (PERCENTILE_DISC and MEDIAN) of a data-warehouse accelerator, in ASAP7 at 1.0 GHz. Rows arrive on a 256-bit valid/ready stream, four per beat, each with a 32-bit order-normalized key and a 7-bit group index. A batch is one CRC-checked configuration packet and the same rows four times; the engine finds each group's key by radix selection on 8-bit digits, one digit a pass, and returns one 64-bit record per group. The top level `pct_engine` holds the packet decoder, the distributor, the pass sequencer and the collector, and eight placed copies `u_slice0` to `u_slice7` of one hardened slice `pct_slice`. Each slice owns eight groups, one `fakeregfile_128x64` histogram bank per group. The specification is doc/spec.rst, the ports and collision rules are in doc/interface.rst, and the design review table is doc/design_review.rst.

![Placed engine, run P2](runs/P2/pct_engine_placed.png)

**Status: not signed off.** Both levels are synthesized and placed. No level has a clock tree, routing or GDS yet, and the sign-off command has run only its function checks and its early constraint checks. Every open item is listed in signoff/pending.

## Targets and results

The table gives each target against the latest measured figure, with the run that made it. Run P1 (both levels), run P2 (the engine, on commit 9af1c14) and run P3 (the slice, on commit c90ad07) are recorded in runs/. Bench and mutant figures come from the sign-off command on the RTL of this landing.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, slice placed setup WNS | 0 ps (-50 ps allowed at placement) | +11.3 ps | P3, placement parasitics, ideal clock |
| Core clock at SS, engine placed setup WNS | 0 ps (-50 ps allowed at placement) | +41.0 ps | P2, placement parasitics, ideal clock |
| Hold at FF | 0 ps | not measured | none (no clock tree) |
| Slice row port budgets | 650 ps in, 650 ps out | in the slice SDC, early check passes | `signoff --early` on the placed slice |
| Engine stream budgets | 450 ps row stream, 500 ps result stream | in the engine SDC, early check passes | `signoff --early` on the engine netlist |
| Slice utilization | 54% | 49.4% placed, before clock tree and hold repair | P3 |
| Channels between slices | at most 10 um | see doc/spec.rst section 10.3 | P1 floorplan |
| SLVT share | at most 28% at each level | 0% at both levels | P1, P2 (placement reports) |
| Static IR drop | 2.0% slice, 1.0% engine | not measured | none |
| Throughput, batch cycles / (N + 560) | at most 1.05 | 1.028 (2,682 cycles, N = 2,048) | bench workload run |
| Slice cells | estimate 26,000 | 27,982 at first synthesis | P1 |
| Engine top cells | estimate 17,000, ceiling 34,000 | 31,742 at first synthesis | P1 |
| Bench on RTL | every run passes | 8 of 8 runs pass | `signoff --only bench` |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30 and 19 of 20 in control on commit c90ad07 | `signoff --only mutants` |

## Building and testing

The test command, which CI runs from .ci/run, is:

    make ci

It runs the reference model's own test, the sign-off command's `lock`, `design` and `bench` checks at both levels, its mutant check at the engine level, the slice flow through placement with its gates (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies), the floorplan check script, and `signoff run --early` on the placed slice and on the engine's synthesized netlist. It took 19 minutes on 15 cores in a clean clone. Other targets:

| Target | What it does |
|---|---|
| `make sim` | builds the testbench in Verilator and runs every run |
| `make slice-place`, `make slice-abstract` | slice synthesis, floorplan, placement, and its LEF and Liberty views |
| `make engine-place` | engine synthesis, floorplan and placement on the slice views |

Results go under build/, which is kept out of the repository. A stage reruns when the content of its inputs changes, not their dates.

The project needs the `signoff` command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Yosys with read_slang, Verilator 5, Icarus Verilog, KLayout and Python 3. It installs no other package.

## Known weaknesses

- The top units are not held in place: the placer rejects regions beside the fixed slices (GPL-0302, then GPL-0304), so the flow places them without regions. The band stations of `u_slice3` and `u_slice7` land about 96 um west of their row ports, those of `u_slice0` and `u_slice4` about 57 um east, and the repeater at x = 167 um instead of about 295 um (runs/P2.rst).
- `BANKS` = 7 would come nearer the slice cell estimate, but the bench fails at 7 banks, so the RTL or the bench is not yet generic in `BANKS`.
- The top level is 87% over its cell estimate.
- The flow's own SDC gives `dft_se` and `dft_tm` a ten-cycle multicycle path so that placement does not buffer scan enable as a clock. The sign-off modes hold both inputs constant and never see it; it has no proof or testbench assertion yet.
- Mutant survivors of the first draw: the decoder's stop term, the error-record hold and a multiplier partial-product bit now have directed tests. A removed reset of a bank pipeline's forward valid flag and a clock-gate enable held open change no output (the reset is at least four cycles long and the gate only saves power). Bit 24 of the multiplier's issue counter needs 2^24 rows in one group, which no short run reaches.
- Mutant survivor of the draw on commit c90ad07: `scan_start` held at 0 in the enable of the scan's `found_difference` register changes no output, because no pair is valid in a scan-start cycle and the scan asserts this.
- The eight-cycle row bound and the rank-before-scan rule are held by RTL assertions, not by the testbench.
- The outline script sizes the slice core from each new netlist, although the specification fixes the outline after the first synthesis. Run P3 came out 0.108 um narrower than P1, and the slice views and the engine placement (P2) have not been rebuilt on it.
- Not yet written: flat timing, the scan shift simulation, the four-state reset simulation, the SLVT count script, and the engine's IR-drop run with each slice's power at its pins.
