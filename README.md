# Ashwell-PCT engine

Ashwell-PCT is the grouped exact-percentile engine (PERCENTILE_DISC and MEDIAN) of a data-warehouse accelerator, in ASAP7 at 1.0 GHz. Rows arrive on a 256-bit valid/ready stream, four per beat, each with a 32-bit order-normalized key and a 7-bit group index. A batch is one CRC-checked configuration packet and the same rows four times. The engine finds each group's key by radix selection on 8-bit digits, one digit a pass, and returns one 64-bit record per group. The top level `pct_engine` holds the packet decoder, the distributor, the pass sequencer and the collector, and eight placed copies `u_slice0` to `u_slice7` of one hardened slice `pct_slice`. Each slice owns seven groups (`BANKS` = 7), one `fakeregfile_128x64` histogram bank per group, so a batch holds 56 groups. The specification is doc/spec.rst, the ports and collision rules are in doc/interface.rst, and the design review table is doc/design_review.rst.

![Engine final layout with its top units by colour, engine run E14](runs/E14/pct_engine_units.png)

**State at the head of main.** Both levels come from one `make signoff` on a clean clone at commit 2476b8b (runs/E14.rst, section 3): the slice is run S10 of release 1.1 again, the same final DEF and Liberty views, and the engine is run E14, whose grid pairs its M7 and M9 supply straps on the slices' centre columns. The commits after 2476b8b change documents, records and report targets only, none of the flow's inputs. No release has been named since 1.1.

- **`pct_slice` is signed off: SIGNOFF PASS** (slice run S10), its outline goal included.
- **`pct_engine` is signed off: SIGNOFF PASS** (engine run E14), 29 checks passed, `ir`, the outline goals, `levels` and `lock` included. The command reads 0.81% (VDD) and 0.77% (VSS) against the engine's 1.0% IR share (run E13: 1.63% and 1.69%).
- Flat timing of the assembled design meets setup at SS and hold at SS and FF in both modes, and its boundary table puts every slice port group within the rebudgeted slice set in all eight placements. The scan shift, reset, layout and clock scripts pass on the final databases of the same runs.

Release 1.1 (commit 35bca16, run R2, runs/R2.rst) misses the engine's IR share. Its engine grid crossed the slices' M6 pins with M7 only every 10.8 um, and with the slices' own current the engine's check reads 2.89% (VDD) and 3.08% (VSS) on its databases (runs/E13.rst, section 2). The check it was released with spread each slice's power evenly along its pins and read 0.66%. Release 1.0 (commit 7f927cc, run R1, runs/R1.rst) had the same grid.

The RTL is frozen (doc/spec.rst section 13.1). The sign-off command has no open item at either level, so the project has no signoff/pending file.

## Targets and results

The table gives each target against the measured figure, with the run that made it. S10 is the slice of release 1.1 and E14 the engine at the head of main, both recorded in runs/signoff.csv; older runs are in runs/.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Slice setup at SS, 1.0 GHz | 0 ps | +11.7 ps | S10, sign-off, extracted |
| Slice hold at FF and SS | 0 ps | +4.6 ps at FF, +19.0 ps at SS | S10, sign-off, extracted |
| Engine setup at SS | 0 ps | +2.8 ps | E14, sign-off, extracted |
| Engine hold at FF and SS | 0 ps | +6.5 ps at FF, +24.6 ps at SS | E14, sign-off, extracted |
| Flat timing, both levels | 0 ps | func setup +2.8 ps at SS, hold +19.0 ps at SS and +3.7 ps at FF; shift hold +27.4 ps at SS and +6.5 ps at FF | S10 with E14, `make flat-timing` |
| Slice budgets in all eight placements | within the rebudgeted set | every group within it in all eight placements; the closest `row_in` min +4.9 ps (`u_slice2`), `result_in` min +5.3 ps (`u_slice5`) and `control_in` min +6.6 ps (`u_slice4`), all shift at FF, on the hold side, `row_out` +45.8 ps and `result_out` +49.7 ps (`u_slice4`) on the setup side | S10 with E14, rebudget table |
| Engine routing | no overflow, no violation | overflow 0, sign-off routing check passes | E14 |
| Clocks | port registers within 50 ps of the mean at every corner | sign-off `clocks` passes at both levels: slice 22.7 ps, engine 29.5 ps at SS; engine registers 675.3 to 727.5 ps (mean 697.1 ps), slice clock pins 466.6 to 480.2 ps and port registers within 30.4 ps of the mean at SS and 25.2 ps at FF (`make clock-report`) | S10, E14 |
| Slew, both levels | Liberty's 0.320 ns, aim 0.29 ns | slice worst 0.274 ns at SS and 0.226 ns at FF; engine worst 0.244 ns at SS (`u_distributor/g_station[2].u_station/_2844_/A`) and 0.2259 ns at FF (`wire1321/A`) | S10, E13, sign-off `electrical` |
| Slice row port budgets | 650 ps in, 650 ps out | in the slice SDC, judged by the sign-off `sdc` and `slack` checks | S10 |
| Engine stream budgets | 450 ps row stream, 500 ps result stream | in the engine SDC, judged by the sign-off `sdc` and `slack` checks | E14 |
| Slice utilization | 54% (53% to 58% allowed) | 55.0% routed | S10 and `check_layout.tcl` on the same database |
| Outline | slice at most 12,300 um2, engine at most 128,000 um2 | slice 12,266.0 um2, engine 126,975.5 um2 | S10, E14, sign-off `goals` |
| Channels between slices | at most 10 um | 5.388 to 5.436 um, no cells in them | `check_layout.tcl` on the E14 final database |
| SLVT share | at most 28% at each level | 0.0% at both levels | `check_layout.tcl` on the S10 and E14 final databases |
| Static IR drop | 2.0% slice, 1.0% engine | slice 1.16%; engine 0.81% (VDD) and 0.77% (VSS) by the sign-off command, 0.36% and 0.34% by `make ir-engine`; run E13's grid 1.63% and 1.69% by the command, release 1.1's engine 2.89% and 3.08% by `make ir-engine` | S10, E14; E13; E12 rebuilt |
| Power, workload | none | slice 64.8 mW; engine 533.3 mW with its slices | S10, E14 |
| Throughput, batch cycles / (N + 560) | at most 1.05 | 1.025 (2,673 cycles, N = 2,048) | S10 and E14 bench |
| Slice cells | estimate 26,000, ceiling 52,000 | 25,924 at synthesis, 24,265 logic cells at sign-off | S9 (the same netlist as S10) |
| Engine top cells | estimate 17,000, ceiling 34,000 | 32,000 at synthesis, 37,682 after routing with buffers | E14 |
| Engine hold buffers | none | 2,715 cells named `hold*` in the final database, 66 of them from the hold repair on the routes (run E13: 116; E11: 22; E7: 1,723 after the tree and global route; E4: 6,532) | E14 |
| Line and branch coverage | 90% of each at each level | slice 100% and 100%, engine 100% and 99.3% | S10, E14 |
| Mutants | 26 of 30, 14 of 20 in control | slice 27 of 30 and 18 of 20, engine 27 of 30 and 19 of 20 caught | S10 and E14, survivors in section Mutant survivors |
| DRC, LVS, routing | no class of error beyond a stock block's | pass at both levels | S10, E14 |
| Scan shift | every chain shifts exactly its length | slice 4 of 4 chains, engine 36 of 36 chains (41,140 flops) | S10, E14, `make scan-sim` on the final databases |
| Reset from an all-X state | no unknown control output after release | passes (`in_ready` first 1 at E + 142) | `make reset-sim` at the head of main |

## Building and testing

The test command, which CI runs from .ci/run, is:

    make ci

It runs the reference model's own test, the sign-off command's `lock`, `design` and `bench` checks at both levels, its mutant check at the engine level, its coverage check at both levels, the slice flow through placement with its gates (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies), the floorplan check script, `signoff run --early` on the placed slice and on an engine synthesis of its own (variant `early`) on the placed slice's views, and the flat boundary table's own test (`make flat-rebudget-fail`).

`make signoff` rebuilds both levels from the sources to GDS, writes the slice's hand-off views, runs the sign-off command at both levels with `--record`, writes the engine's hand-off views, runs the engine's own IR analysis (`make ir-engine`, from commit 69e6465 on), and then runs the project's own checks: the scan shift simulation on the final databases, the four-state reset simulation, the layout checks, the clock report and flat timing. It takes hours and runs outside CI. Other targets:

| Target | What it does |
|---|---|
| `make sim` | builds the testbench in Verilator and runs every run |
| `make sim-large` | the testbench's `large` run, two groups of 9,437,184 rows, which is too long for the sign-off runs |
| `make coverage` | line and branch coverage of the bench runs at both levels |
| `make slice-place`, `slice-cts`, `slice-grt`, `slice-route`, `slice-final` | the slice flow stage by stage, `slice-final` with the ECO and the GDS |
| `make slice-abstract`, `make slice-handoff` | the slice's LEF and Liberty views (SS, TT, FF, each in a session of its own), and the hand-off set: GDS, LEF, Liberty, netlist, SPEF and SDC under build/pct_slice/handoff |
| `make handoff` | the hand-off sets of both levels from their final databases, GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF for each corner and SDC for each mode, under build/pct_slice/handoff and build/pct_engine/handoff (doc/integration.rst, section 8), and with `slice-handoff` or `engine-handoff` one level alone |
| `make engine-place`, `engine-cts`, `engine-grt`, `engine-route`, `engine-final` | the engine flow on the slice's routed views |
| `make check-layout`, `make check-layout-selftest` | layout checks of both levels on their final databases, and the same checks on spoiled copies, each of which must fail |
| `make clock-report` | clock insertion delay and skew of both levels at SS and at FF |
| `make scan-sim`, `make scan-sim-broken` | scan shift simulation of the slice and engine netlists, and of two broken slice copies, which must fail |
| `make reset-sim`, `make reset-sim-broken` | four-state reset simulation of the engine RTL, and of a copy without the `in_ready` reset, which must fail |
| `make flat-inputs flat-timing`, `make flat-timing-fail`, `make flat-rebudget-fail` | flat timing of the engine with its eight slices (doc/flat_timing.rst), which fails on negative slack in any session and on a slice group outside its budget; the same with one broken input at a time, which must stop; and the boundary table on made-up delays, which must pass at the budgets and fail 1 ps outside |
| `make ir-engine`, `make ir-engine-broken` | the engine's own static IR analysis, with each slice's power drawn at its M6-to-M5 vias in proportion to their currents in the slice's sign-off IR run, and the same on two spoiled copies, one without the M7 straps over one slice and one with an eighth of them, each of which must fail on that slice |

The final database of each level, with its DEF, is built by make and is not committed:

| Level | Target | Database and DEF |
|---|---|---|
| `pct_slice` | `make slice-final` | build/pct_slice/results/asap7/pct_slice/base/6_final.odb and 6_final.def |
| `pct_engine` | `make engine-final` (builds the slice first) | build/pct_engine/results/asap7/pct_engine/base/6_final.odb and 6_final.def |

Results go under build/, which is kept out of the repository. A stage reruns when the content of its inputs changes, not their dates. Each level's routed database is kept as `5_route_routed.odb`, and its ECO stage (flow/pct_slice/eco.tcl, flow/pct_engine/eco.tcl) swaps cells between LVT and RVT of the same footprint to close the last setup or hold misses, without touching a wire.

The project needs the `signoff` command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Yosys with read_slang, Verilator 5, Icarus Verilog, KLayout and Python 3. It installs no other package.

## Clocking

The slice has one tree for its registers and its register files. The tree is built with the macros' clock pins taken off the net, and each macro then gets a BUFx12 at its pins, fed from the branch that drives the nearest register leaf (flow/pct_slice/clock.tcl). The engine's tree is built with the slices as plain sinks. The slices then move to a balanced trunk of their own along the band. Every branch of the band's tree whose registers all come early is delayed by a buffer at its input, round by round, until the registers meet a fixed target (runs/E3.rst). The band's tree root or the slice trunk is then delayed until the band registers and the slice registers are clocked together, the slice registers' internal latency coming from the slice's view: the midpoint of its clock tree paths up to run E7, the mean clock latency written beside it from commit 09c0a41 on, with the band set 13 ps after the slices from commit ecc1f55 on (flow/pct_engine/clock.tcl, runs/E1.rst, runs/E8.rst, runs/E9.rst). The slice trunk is repeated every 48 um at most (run E11, runs/E11.rst). Port budgets are read again after each tree, against the mean clock arrival. The route stage ends with a hold repair on the extracted routes, against the engine SDC and the budget-held slice views, whose buffers are routed incrementally in the router's session (flow/pct_engine/post_drt.tcl). At the slice floorplan, `rst_n` is moved to the last gate of each AND chain that it takes to a register (flow/common/late_inputs.tcl), since it arrives 735 ps after the mean; after the tree, a register that still misses setup from an input port gets one clock delay buffer (none did in run S9), as long as it stays within 40 ps of the mean, and registers on branch nets that feed macro clock buffers move to the nearest leaf (flow/pct_slice/clock.tcl, runs/S6.rst). At the engine, the band's scan chains are stitched again in the order of the built tree before timing repair, which cut the hold buffers from 6,532 (run E4) to 1,560 (run E6).

## Own checks

scripts/check_layout.tcl prints one `pass` or `FAIL` line for each of `slvt_share`, `slice_utilization`, `channel_widths`, `pin_sides`, `macro_orientation`, `signal_layers` and `supply_layers`, and exits non-zero on any failure or on a check that cannot run. Taps, fill and decap cells are not counted in the SLVT share or in utilization, because they carry no logic and their number follows the free area. The utilization tolerance of 53% to 58% is the range that doc/spec.rst section 10.1 gives for 8% to 24% cell growth. On the final databases of runs S10 and E14 every check passes: the slice at 55.0% utilization, 0.0% SLVT, 142 pins on the south edge, three mirrored pairs and one single bank, signals and supplies at or below M6; the engine at 0.0% SLVT, six channels of 5.388 to 5.436 um with no cells in them, 400 pins on the west edge, the slices R0 above and MX below the band, signals at or below M7 and supplies at or below M9.

scripts/scan_sim.py traces every chain from `dft_so` back to `dft_si` in the gate netlist and shifts a pseudo-random sequence through it in Icarus at 100 MHz with `dft_se` and `dft_tm` at 1. scripts/report_clock.tcl gives the clock arrival at registers, macro pins and port registers, and the port registers' largest distance from the registers' mean. On the final databases it reads each level's extracted SPEF. At SS it reports for the slice (run S10) registers at 235.4 to 301.4 ps, the register-file clock pins at 309.3 to 333.5 ps and port registers within 23.4 ps of the mean, and for the engine (run E14) registers at 675.3 to 727.5 ps, the slice clock pins at 466.6 to 480.2 ps and port registers within 30.4 ps of the mean. At FF it reports the slice's registers at 134.0 to 188.5 ps with port registers within 21.0 ps of the mean, and the engine's registers at 415.5 to 456.4 ps, the slice clock pins at 293.7 to 304.2 ps and port registers within 25.2 ps of the mean (runs/E14/checks.txt). scripts/flat_timing.tcl times the assembled engine in sta with both final netlists and each instance's SPEF read with `-path`, and compares each slice's boundary paths with the slice budgets (runs/E14/flat_summary.txt). The comparison is a table, and a group outside the budgets in any placement fails the target once the table is written; `make flat-rebudget-fail` shows that on made-up delays. A session with negative setup slack at SS or hold slack at SS or FF fails the target too, after the summary is written; `make flat-timing-fail` shows that with an engine SDC whose uncertainty leaves negative slack.

## Mutant survivors

The mutant check draws its slice mutants with the slice ports as free inputs, but the slice is tested where it stands, as `u_slice0` to `u_slice7` under the engine testbench. The top drives every slice in one fixed sequence, which the check's proofs do not know, so some slice mutants survive without changing any engine output. The survivors of the runs `signoff run signoff/pct_slice.toml -j 4 --only mutants --out build/signoff/mut_slice` and `signoff run signoff/pct_engine.toml -j 4 --only mutants --out build/signoff/mut_engine` on the commit that adds this section are listed below. Slice survivors 20, 29, 96 and 108 and engine survivors 5 and 108 were also applied by hand to every slice of a copy of the RTL. Each copy passed the eight sign-off runs and 35 runs more (random seeds 3 to 22, and reset, errors, review and mapping with other seeds).

| Level | Number | Mutant | Why no run catches it |
|---|---|---|---|
| slice | 20 | rtl/pct_group_state.sv:57, bank 0's `rank_valid` term held at 1 | The multiplier's bank register rests at the last bank between rank steps. Bank 0 then takes a stale rank only before the first rank step after reset and at the start of each step, ahead of its own rank and of any scan. The same change in bank 6 fails every run. |
| slice | 28 | rtl/pct_scan.sv:162, bit 23 of bank 6's rank index at the scan start held at 0 | The rank index exceeds 2^23 only in a group of more than 2^23 rows. The `large` run fails on it, with the results of groups 48 and 55 wrong after 37,749,549 cycles, both on a hand-mutated RTL copy and on the check's own mutated netlist (`+signoff_mutant=28`). It passes on the RTL in 563 s. |
| slice | 29 | rtl/pct_scan.sv:128, bit 4 of the last-word compare held at 1 | An extra update at word 111 writes the same prefix and rank that word 127 writes again. Rows are held off during it, and every result request comes after word 127. |
| slice | 96 | rtl/pct_bank_pipe.sv:75, the sweep read term of bank 0's read enable held at 1 | The extra register-file reads are never loaded into a count or a scan sum. This is a case that the check sets aside for RAM pins, but its analysis did not decide it. |
| slice | 108 | rtl/pct_rank_mul.sv:305, the multiplier's `busy` held at 0 | The sequencer reads `sta_idle` only before a clear sweep, after reset or an abort in ROWS, and no rank step runs then. |
| engine | 5 | rtl/pct_scan.sv:162, `scan_start` held at 0 for the found difference of `u_slice5` | A scan never starts while a compare is pending, which the scan's own assertion also holds. |
| engine | 19 | rtl/pct_bank_pipe.sv:179, reset of `forward1_valid` removed in `u_slice5` | The flag follows a reset flag, so it clears within the four-edge minimum reset. |
| engine | 23 | rtl/pct_rank_mul.sv:135, bit 24 of the issued count held at 0 in `u_slice7` | It needs more than 2^24 rows in one group, twice the `large` run. |
| engine | 108 | rtl/pct_bank_pipe.sv:62, a bank pipeline's clock-gate enable held open in `u_slice1` | The registers behind the gate then load in idle cycles too, but every value that is used is loaded in a cycle in which the gate is open anyway. |

## Known weaknesses

- The engine's grid is laid out for the sign-off command's IR model as well as for the slices' real current: its M7 and M9 pairs stand on the slices' centre columns, where the command draws each slice's current, and flow/pct_engine/pdn.tcl stops if the slices move off them. A change of the slice's width or of the floorplan needs new pitches and offsets there.
- The engine's own IR check (`make ir-engine`, scripts/ir_engine.tcl) draws each slice's current at the slice's M6-to-M5 vias with the currents of the slice's own sign-off IR run, where the sign-off command draws it at the centres of the slice's M6 pins; the grid of run E14 meets the limit by both (own check 0.36% and 0.34%, command 0.81% and 0.77%), and the grid is laid out so that the command's pin centres each have a strap of their net 0.5 um away. The own check fails on the 10.8 um grid of release 1.1 (2.89%), on a copy of run E14 with an eighth of the M7 straps over one slice (1.93% VDD, 2.09% VSS) and on one without them (`make ir-engine-broken`); with a quarter of them left it read 0.93% on VDD and passed, so the spoiled copy keeps an eighth. It feeds every M9 strap at the ideal supply and leaves the chip's grid above the engine out.
- The band's chains are stitched again in tree order after the tree, which doubled their wire length (runs/E5.rst). About 230 SI pins still need hold buffers where a chain crosses from one leaf to the next.
- The engine's band tree is long (697.1 ps mean at SS in run E14), because its registers must wait for the slices' internal latency. On-chip variation then costs every path whose clock paths part early.
- The top units are not held in place: the placer rejects regions beside the fixed slices (GPL-0302, then GPL-0304), so the flow places them without regions (runs/P2.rst).
- The top level is 88% over its cell estimate of 17,000, within the ceiling of 34,000.
- The register file has a typical view only, so paths through it and its power are estimates, as the sign-off notes say.
- Both IR checks feed the engine's grid over all its M9 pins, the block's supply pins, not at bump positions.
- Flat timing leaves the tree builder's dummy loads (`clkload*`, 4,203 at the engine) out of its annotation count, since they drive no net.
- The testbench sizes its key lists by the 7-bit group field instead of by `GROUPS`, because Verilator 5.046 loses `push_back` on an element of a queue array whose size is not a power of two. Its self-test fails if a push goes astray.
- Nine mutants of the sign-off draws survive (section Mutant survivors). Seven change no output of the engine, and two need more rows than the sign-off runs can send in their 40 s, one of which the `large` run catches outside the sign-off command.
- Two branches of the top level are never taken: the last `else` of `STATE_DRAIN` (rtl/pct_sequencer.sv), which the present latencies make unreachable, and the saturation of the dropped-row count (rtl/pct_distributor.sv), which needs 2^32 out-of-range rows.
- The eight-cycle row bound and the rank-before-scan rule are held by RTL assertions, not by the testbench.
- The slice routed at 55.0% on its fixed outline (runs S9 and S10), not at the 54% aimed at, because the cells grew by more than in run S5 (runs/S6.rst).
- In release 1.0 the flat boundary table (run R1) put `res_bank[2]` 45.3 ps (`u_slice3`) and 43.4 ps (`u_slice7`) beyond the slice's 500 ps `result_in` budget: the engine flow had timed that path only against the slice view's setup arc. The flow now reads views whose input constraints and output delays are held to the budgets, with 60 ps of extra setup margin at the eastern slices' clock pins from the tree's repair to routing (doc/spec.rst section 11.2); runs E11 and E12 give `result_in` +165.7 ps and `result_out` +46.0 ps (run E8, with the inputs alone held: `result_out` -32.3 ps).
- The slice clock trunk is repeated every 48 um (21 BUFx12, flow/pct_engine/clock.tcl) because run E9's trunk, with segments of 71 to 143 um, came out about 47 ps later on its western branch after detailed routing than on its global routes, and flat timing missed hold at the western slices (runs/E9.rst, section 3.3). The repeated trunk still comes out a few picoseconds per stage slower than its global routes (`u_slice0/clk` 298.4 ps at FF on trial E11e's routes against 264.2 ps at `u_slice4/clk` on the global routes), and the slice clock pins spread over 28.7 ps at SS in runs E11 and E12, 9.2 ps in run E13 and 13.6 ps in run E14 (E9: 51.3 ps). What remains is left to the route stage's hold repair (runs/E11.rst).
- The repeated trunk is slower, so the band's root takes six delay buffers to follow it and the engine's registers are clocked at 686.8 to 738.9 ps at SS in runs E11 and E12, 668.1 to 715.2 ps in run E13 and 675.3 to 727.5 ps in run E14 (run E9: 581.5 to 629.7 ps). On-chip variation costs every path between the band and a slice, whose clock paths part at the clock port, about 5% of that latency on each side. The band lead of 13 ps, taken from runs R1 and E8, ended 18.6 ps in the tree step's estimate (the nearest delay master, outside its 4 ps tolerance).
- One Liberty table serves both checks of a corner, so the flow's SS slice view, whose clock-to-output delays are raised to the `-max` budgets, makes the flow's hold at SS optimistic on paths out of a slice (hold binds at FF, whose view holds them early).
- On run E9's global routes the port hold stage read every output port at or over its 8 ps margin, while the stage report, which routes the design afresh, read -6.3 ps from `u_slice1`'s scan-out to `dft_so[11]` against the budget-held view. The difference was not found. Flat timing gives that group (`scan_out` min) +109.1 ps.
- The slice's ECO (flow/common/eco_swap.tcl) and both levels' stage reports (flow/common/report_stage.tcl) read the SDC before their parasitics, so their port paths count from a reference register picked on bare cells; only the engine's sessions read it late (flow/pct_engine/late_sdc.tcl). The slice was signed off (S9, S10) with the ECO as it is, and changing the common scripts would change the slice's build.
- The hold repair at the end of the route stage writes the routes out and extracts them in a session of its own (flow/pct_engine/extract.tcl): extracted in the router's session (variant `d`), the router's patch wires were dropped and the sign-off routing check failed (runs/E11.rst, section 3.2). The repair's incremental detailed route took 34.6 minutes on 22 added buffers. Run E8's trial of a hold ECO with buffers in a session of its own routed every net afresh and was stopped (runs/E8.rst).
- Run E14's `make signoff` on the clean clone ran twice: first at commit 7018cf7, stopped in the engine's synthesis, then at commit 2476b8b, which reused the slice stages built by the first (their inputs had not changed) and built everything after them (runs/E14.rst, section 3).
- Engine setup slack is +2.8 ps at SS (run E14; E13: +2.9 ps, E12: +4.0 ps), and flat hold at FF is +3.7 ps in `func`, inside the 4 to 6 ps by which flat hold inside a block can read worse than the block alone. After detailed routing run E14 read setup -43.2 ps at SS on `u_distributor/ready_hold`, through an AO221x1 driving 15.9 fF at a 204 ps slew; the ECO stage's 11 RVT-to-LVT swaps closed it, and no cell was resized. The route stage's hold repair added 66 buffers (E13: 116, E11: 22).
- In the E13 and E14 engine views, `min_clock_tree_path` at `clk` (615.8 ps at SS in E14) exceeds `max_clock_tree_path` (449.5 ps); the sinks it was taken from were not traced, and doc/integration.rst section 3 tells a chip team to take the insertion delay from the register figures instead.
- The engine's worst slew was 0.2895 ns at SS in runs E11 and E12, at the input buffer of `dft_si[26]` (`input87/A`), which the placer put about 170 um from its pin on the west edge, so the port itself drives that wire; the flow does not hold input buffers near their pins. In run E13 the worst was 0.2687 ns at `place4632/A`, a buffer on the band net `cfg_data[132]`, and in run E14 it is 0.244 ns at `u_distributor/g_station[2].u_station/_2844_/A`.
- The scan simulation checks shift only, not capture, and holds `rst_n` at 1.
- Icarus widens the sensitivity of some `always_comb` blocks with constant part selects (pct_collector.sv, pct_intake.sv, pct_rank_mul.sv, pct_station.sv). The reset script accepts this note and stops on any other unsupported construct.
