# Ashwell-PCT engine

Ashwell-PCT is the grouped exact-percentile engine (PERCENTILE_DISC and MEDIAN) of a data-warehouse accelerator, in ASAP7 at 1.0 GHz. Rows arrive on a 256-bit valid/ready stream, four per beat, each with a 32-bit order-normalized key and a 7-bit group index. A batch is one CRC-checked configuration packet and the same rows four times; the engine finds each group's key by radix selection on 8-bit digits, one digit a pass, and returns one 64-bit record per group. The top level `pct_engine` holds the packet decoder, the distributor, the pass sequencer and the collector, and eight placed copies `u_slice0` to `u_slice7` of one hardened slice `pct_slice`. Each slice owns eight groups, one `fakeregfile_128x64` histogram bank per group. The specification is doc/spec.rst, the ports and collision rules are in doc/interface.rst, and the design review table is doc/design_review.rst.

![Placed engine, run P2](runs/P2/pct_engine_placed.png)

**Status: not signed off.** Both levels are synthesized and placed. No level has a clock tree, routing or GDS yet, and the sign-off command has run only its function checks and its early constraint checks. Every open item is listed in signoff/pending.

## Targets and results

The table gives each target against the latest measured figure, with the run that made it. Run P1 (both levels; the slice RTL is unchanged since) and run P2 (the engine, on commit 9af1c14) are recorded in runs/. Bench and mutant figures come from the sign-off command on the RTL of this landing.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, slice placed setup WNS | 0 ps (-50 ps allowed at placement) | -25.0 ps | P1, placement parasitics, ideal clock |
| Core clock at SS, engine placed setup WNS | 0 ps (-50 ps allowed at placement) | +41.0 ps | P2, placement parasitics, ideal clock |
| Hold at FF | 0 ps | not measured | none (no clock tree) |
| Slice row port budgets | 650 ps in, 650 ps out | in the slice SDC, early check passes | `signoff --early` on the placed slice |
| Engine stream budgets | 450 ps row stream, 500 ps result stream | in the engine SDC, early check passes | `signoff --early` on the engine netlist |
| Slice utilization | 54% | 49.5% placed, before clock tree and hold repair | P1 |
| Channels between slices | at most 10 um | see doc/spec.rst section 10.3 | P1 floorplan |
| SLVT share | at most 28% at each level | 0% at both levels | P1, P2 (placement reports) |
| Static IR drop | 2.0% slice, 1.0% engine | not measured | none |
| Throughput, batch cycles / (N + 560) | at most 1.05 | 1.028 (2,682 cycles, N = 2,048) | bench workload run |
| Slice cells | estimate 26,000 | 27,982 at first synthesis | P1 |
| Engine top cells | estimate 17,000, ceiling 34,000 | 31,742 at first synthesis | P1 |
| Bench on RTL | every run passes | 8 of 8 runs pass | `signoff --only bench` |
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
| `make slice-place`, `make slice-abstract` | slice synthesis, floorplan, placement, and its LEF and Liberty views |
| `make engine-place` | engine synthesis, floorplan and placement on the slice views |
| `make scan-sim` | scan shift simulation of the slice and engine netlists (`scan-sim-slice`, `scan-sim-engine`), and `make scan-sim-broken` on two broken slice copies |
| `make reset-sim` | four-state reset simulation of the engine RTL, and `make reset-sim-broken` on a copy without the `in_ready` reset |

The scan shift simulation writes each level's gate netlist from its database (`SCAN_SLICE_ODB`, `SCAN_ENGINE_ODB`, the placed ones by default), traces every chain from `dft_so` back to `dft_si` through the SDFH flops, buffers and inverters, and requires every scan flop to be on exactly one chain. Icarus Verilog then shifts a pseudo-random sequence into every chain at 100 MHz with `dft_se` and `dft_tm` at 1, and each output must repeat it after exactly the traced length, inverted when the chain holds an odd number of inverting stages. The reset simulation runs the engine RTL in Icarus from an all-X state with `rst_n` low for four edges. `in_ready`, `res_valid` and each slice's `row_ready`, `res_valid` and `sta_idle` must be 0 in reset, and these and `dft_so` must be known at every edge after it until 32 edges after `in_ready` first rises. The two `-broken` targets pass only when the check fails. A scan run takes about 100 s for the slice and 28 minutes for the engine, and a reset run takes 2 s.

Results go under build/, which is kept out of the repository. A stage reruns when the content of its inputs changes, not their dates.

The project needs the `signoff` command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Yosys with read_slang, Verilator 5, Icarus Verilog, KLayout and Python 3. It installs no other package.

## Known weaknesses

- The top units are not held in place: the placer rejects regions beside the fixed slices (GPL-0302, then GPL-0304), so the flow places them without regions. The band stations of `u_slice3` and `u_slice7` land about 96 um west of their row ports, those of `u_slice0` and `u_slice4` about 57 um east, and the repeater at x = 167 um instead of about 295 um (runs/P2.rst).
- `BANKS` = 7 would come nearer the slice cell estimate, but the bench fails at 7 banks, so the RTL or the bench is not yet generic in `BANKS`.
- The top level is 87% over its cell estimate.
- The flow's own SDC gives `dft_se` and `dft_tm` a ten-cycle multicycle path so that placement does not buffer scan enable as a clock. The sign-off modes hold both inputs constant and never see it; it has no proof or testbench assertion yet.
- Mutant survivors of the first draw: the decoder's stop term, the error-record hold and a multiplier partial-product bit now have directed tests. A removed reset of a bank pipeline's forward valid flag and a clock-gate enable held open change no output (the reset is at least four cycles long and the gate only saves power). Bit 24 of the multiplier's issue counter needs 2^24 rows in one group, which no short run reaches.
- The eight-cycle row bound and the rank-before-scan rule are held by RTL assertions, not by the testbench.
- Not yet written: flat timing, the SLVT count script, and the engine's IR-drop run with each slice's power at its pins.
- The scan shift simulation has run only on the placed netlists, without a clock tree or hold buffers. The final netlists are not yet simulated, and capture is not checked at all.
- The specification gives no `rst_n` value for shift. The scan simulation holds it at 1, which the scan path does not see because the reset is synchronous.
- In the reset simulation the assertion guards (`assert_reset_run`, `assert_armed`) start at 0 from their declarations, not at X. They drive only assertions.
- Icarus widens the sensitivity of `always_comb` blocks with constant part selects (pct_collector.sv lines 202 and 205, pct_intake.sv lines 30 to 42, pct_rank_mul.sv line 145, pct_station.sv lines 94 and 113). The reset script accepts this note and stops on any other unsupported construct.
