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
| Slice utilization | 54%, 53% to 58% allowed | 49.5% placed, 51.5% after the clock tree | C1, `make check-layout` on those databases |
| Channels between slices | at most 10 um, no cells | 5.4 um, no cells in them | C1, placed engine |
| SLVT share | at most 28% at each level | 0.0% at both levels | C1, placed and clock-tree databases |
| Static IR drop | 2.0% slice, 1.0% engine | not measured | none |
| Throughput, batch cycles / (N + 560) | at most 1.05 | 1.028 (2,681 cycles, N = 2,048) | bench workload run |
| Slice cells | estimate 26,000 | 27,982 at first synthesis | P1 |
| Engine top cells | estimate 17,000, ceiling 34,000 | 31,742 at first synthesis | P1 |
| Bench on RTL | every run passes | 8 of 8 runs pass | `signoff --only bench` |
| Line and branch coverage, all bench runs | 90% of lines and of branches at each level | engine 100% of 780 lines and 99.3% of 275 branches, slice (`u_slice0`) 100% of 327 lines and of 105 branches | `signoff --only coverage` at both levels (`make coverage`) |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30 and 19 of 20 in control on commit c90ad07 | `signoff --only mutants` |
| Mutants | 26 of 30, 14 of 20 in control | passes; of the 6 survivors of the first draw, 3 now have tests | `signoff --only mutants` |
| Scan shift, slice netlist | every chain shifts exactly its length | 4 of 4 chains pass (1,193, 1,194, 1,194 and 1,194 flops) | `make scan-sim-slice` on the placed slice of the P1 flow |
| Scan shift, engine netlist | every chain shifts exactly its length | 36 of 36 chains pass (top chains of 1,645 flops, 44,780 flops in all) | `make scan-sim` on the placed engine of the P2 flow, rebuilt (setup WNS +41.0 ps as in P2) |
| Reset from an all-X state | no unknown control output after release | passes, `in_ready` first 1 at E + 142 | `make reset-sim` on the RTL of this landing |

## Building and testing

The test command, which CI runs from .ci/run, is:

    make ci

It runs the reference model's own test, the sign-off command's `lock`, `design` and `bench` checks at both levels, its mutant check at the engine level, the slice flow through placement with its gates (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies), the floorplan check script, and `signoff run --early` on the placed slice and on the engine's synthesized netlist. It took 19 minutes on 15 cores in a clean clone. Other targets:

| Target | What it does |
|---|---|
| `make sim` | builds the testbench in Verilator and runs every run |
| `make coverage` | line and branch coverage of the bench runs at both levels, not yet part of `make ci` |
| `make slice-place`, `make slice-abstract` | slice synthesis, floorplan, placement, and its LEF and Liberty views |
| `make engine-place` | engine synthesis, floorplan and placement on the slice views |
| `make check-layout` | layout checks of both levels on their final databases |
| `make check-layout-selftest` | runs every layout check on a spoiled copy and expects it to fail |
| `make clock-report` | clock insertion delay and skew of both levels at SS |
| `make flat-timing` | flat timing of the engine with its eight slices from the sign-off runs' netlists and SPEF (doc/flat_timing.rst) |
| `make flat-placed` | the same on netlists and estimated SPEF written from the placed databases, with an ideal clock |
| `make flat-timing-fail` | breaks one flat timing input at a time and expects each session to stop |

The layout and clock targets are not part of `make ci`. They read `SLICE_FINAL_DB` and `ENGINE_FINAL_DB` (the flow's `6_final.odb` unless given), and the clock report reads `SLICE_CLOCK_DB` and `ENGINE_CLOCK_DB`, which default to the same files.
| `make scan-sim` | scan shift simulation of the slice and engine netlists (`scan-sim-slice`, `scan-sim-engine`), and `make scan-sim-broken` on two broken slice copies |
| `make reset-sim` | four-state reset simulation of the engine RTL, and `make reset-sim-broken` on a copy without the `in_ready` reset |

The scan shift simulation writes each level's gate netlist from its database (`SCAN_SLICE_ODB`, `SCAN_ENGINE_ODB`, the placed ones by default), traces every chain from `dft_so` back to `dft_si` through the SDFH flops, buffers and inverters, and requires every scan flop to be on exactly one chain. Icarus Verilog then shifts a pseudo-random sequence into every chain at 100 MHz with `dft_se` and `dft_tm` at 1, and each output must repeat it after exactly the traced length, inverted when the chain holds an odd number of inverting stages. The reset simulation runs the engine RTL in Icarus from an all-X state with `rst_n` low for four edges. `in_ready`, `res_valid` and each slice's `row_ready`, `res_valid` and `sta_idle` must be 0 in reset, and these and `dft_so` must be known at every edge after it until 32 edges after `in_ready` first rises. The two `-broken` targets pass only when the check fails. A scan run takes about 100 s for the slice and 28 minutes for the engine, and a reset run takes 2 s.

Results go under build/, which is kept out of the repository. A stage reruns when the content of its inputs changes, not their dates.

The project needs the `signoff` command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Yosys with read_slang, Verilator 5, Icarus Verilog, KLayout and Python 3. It installs no other package.

## Layout checks

The sign-off command does not measure the floorplan targets below, so scripts/check_layout.tcl reads each level's database in OpenROAD and prints one `pass` or `FAIL` line per check with the figure and its limit. It exits non-zero on any failure, on a missing or wrong database, and on a check that stops with an error. The checks and their limits are listed in the table.

| Check | Level | Rule |
|---|---|---|
| `slvt_share` | both | cells with masters ending in `_SL` are at most 28% of the standard cells |
| `slice_utilization` | slice | cells, taps and macros over the core lie between 53% and 58% |
| `channel_widths` | engine | each gap between neighbouring slices of a row is at most 10 um and holds no cell |
| `pin_sides` | both | every signal pin touches the south edge (slice) or the west edge (engine) |
| `macro_orientation` | both | banks in pairs, MY west and R0 east; `u_slice0` to `u_slice3` R0 above `u_slice4` to `u_slice7` MX, each row in index order |
| `signal_layers` | both | every signal net is routed, at or below M6 (slice) or M7 (engine) |
| `supply_layers` | both | supply wires and pins at or below M6 (slice) or M9 (engine) |

Taps, fill and decap cells are not counted in the SLVT share, because they carry no logic and their number follows the free area. Fill grows after routing and would dilute the share. Taps count towards utilization, as in the placement report, but fill and decap do not, because they fill whatever is left. The 54% utilization target assumes 10% cell growth from the scan netlist, and doc/spec.rst section 10.1 puts 8% growth at 53% and 24% at 58%. That range is taken as the tolerance. The band between the engine's rows is not a channel. A database without routing fails `signal_layers`, because the layers of its nets are unknown.

`make check-layout-selftest` writes a spoiled copy of each database under build/checks/selftest with scripts/spoil_layout.tcl (cells swapped to SLVT, 2,000 um2 of buffers added, a pin moved to the north edge, a bank or a slice turned, `u_slice3` moved 5 um east, a cell moved into a channel, a wire on M7 or M8, a VDD strap on M7). Each case must turn its check into a `FAIL` line that differs from the line on the unspoiled database.

scripts/report_clock.tcl reads the SS Liberty of every threshold voltage, the macro's Liberty (the slice's own view at the engine) and the level's SDC, and propagates the clock. It prints the late rising arrival at the register clock pins, the macro clock pins and the registers on port paths, as minimum, mean, maximum and skew. It fails on a database whose `clk` port still drives more than 50 pins, because then no tree has been built.

## Known weaknesses

- The top units are not held in place: the placer rejects regions beside the fixed slices (GPL-0302, then GPL-0304), so the flow places them without regions. The band stations of `u_slice3` and `u_slice7` land about 96 um west of their row ports, those of `u_slice0` and `u_slice4` about 57 um east, and the repeater at x = 167 um instead of about 295 um (runs/P2.rst).
- `BANKS` stays at 8, although 7 comes nearer the slice cell estimate. The RTL, the testbench and the model pass at every value from 6 to 12 (runs/B1.rst), but the slice floorplan script and scripts/check_floorplan.tcl accept only an even macro count, and the slice-level bench, the mutants and the flows ran at 8 only.
- The testbench sizes its key lists by the 7-bit group field instead of by `GROUPS`, because Verilator 5.046 loses `push_back` on an element of a queue array whose size is not a power of two. Its self-test fails if a push goes astray.
- The top level is 87% over its cell estimate.
- The flow's own SDC gives `dft_se` and `dft_tm` a ten-cycle multicycle path so that placement does not buffer scan enable as a clock. The sign-off modes hold both inputs constant and never see it; it has no proof or testbench assertion yet.
- Mutant survivors of the first draw: the decoder's stop term, the error-record hold and a multiplier partial-product bit now have directed tests. A removed reset of a bank pipeline's forward valid flag and a clock-gate enable held open change no output (the reset is at least four cycles long and the gate only saves power). Bit 24 of the multiplier's issue counter needs 2^24 rows in one group, which no short run reaches.
- Two branches of the top level are never taken, and neither has a coverage exclusion. The last `else` of `STATE_DRAIN` (rtl/pct_sequencer.sv, line 167) cannot be reached after reset, because `DRAIN_CYCLES` is 0 at the present latencies and the timer stays 0 in that state. An exclusion would match its source text in `STATE_SCAN` as well, where both arms are taken. The saturation of the dropped-row count (rtl/pct_distributor.sv, line 248) needs 2^32 out-of-range rows in pass 1, more than a pass may carry and far beyond a bench run.
- The eight-cycle row bound and the rank-before-scan rule are held by RTL assertions, not by the testbench.
- The slice's Liberty views are written from the placed slice, before its clock tree, and carry a `max_clock_tree_path` of 3,269 ps at SS. The engine's clock tree balances its own registers against that figure with 2,243 delay buffers, so its registers are clocked 5.7 to 7.6 ns after the port, and the timing repair after the tree then meets a hold WNS of -4,116 ps (runs/C1.rst). The views must be written from the slice after its clock tree.
- Neither level has been routed. Detailed routing of the slice, tried in run C1, stops with DRT-0255 because it finds no path to eight pins of banks 0 and 2. `signal_layers` and the routed utilization have therefore not been measured on the project's own wires.
- Flat timing has run only on the placed netlists with estimated parasitics and an ideal clock (`make flat-placed`). The sign-off runs' SPEF files are assumed to be named slow.spef and fast.spef (`FLAT_SPEF_ss`, `FLAT_SPEF_ff`), and their netlists must leave out cells without a Liberty view.
- In a flat session the engine SDC takes its mean clock arrival over every register it finds, those of the slices and the register files' clock pins included, because OpenSTA has no database that names the macros. The engine port budgets are then counted from another mean than at the engine level.
- Mutant survivor of the draw on commit c90ad07: `scan_start` held at 0 in the enable of the scan's `found_difference` register changes no output, because no pair is valid in a scan-start cycle and the scan asserts this.
- The outline script sizes the slice core from each new netlist, although the specification fixes the outline after the first synthesis. Run P3 came out 0.108 um narrower than P1, and the slice views and the engine placement (P2) have not been rebuilt on it.
- Not yet written: the scan shift simulation, the four-state reset simulation, and the engine's IR-drop run with each slice's power at its pins.
- Not yet written: flat timing, the SLVT count script, and the engine's IR-drop run with each slice's power at its pins.
- The scan shift simulation has run only on the placed netlists, without a clock tree or hold buffers. The final netlists are not yet simulated, and capture is not checked at all.
- The specification gives no `rst_n` value for shift. The scan simulation holds it at 1, which the scan path does not see because the reset is synchronous.
- In the reset simulation the assertion guards (`assert_reset_run`, `assert_armed`) start at 0 from their declarations, not at X. They drive only assertions.
- Icarus widens the sensitivity of `always_comb` blocks with constant part selects (pct_collector.sv lines 202 and 205, pct_intake.sv lines 30 to 42, pct_rank_mul.sv line 145, pct_station.sv lines 94 and 113). The reset script accepts this note and stops on any other unsupported construct.
