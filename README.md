# Badenite-MPR

Badenite-MPR is the multipath ray renderer of a GNSS antenna-array signal
simulator. It renders GPS L1 C/A at complex baseband for eight antenna
element lanes: every 100-clock frame it advances 96 rays (one satellite
path each, direct or reflected, with its own delay, Doppler and
attenuation) and emits one 256-bit word of I and Q samples. It is a flat
ASAP7 hard macro with nine SRAM macros.

The block is hardened in two outlines from the same sources and the same
scripts, each outline's settings in `flow/outlines/NAME.json`:

- Release 1.4, main's primary build, is the tall outline's 1.1 GHz speed
  grade with its power recovered: `clk` at 909 ps, 84.80 mW at TT on the
  workload, a drop-in for the rendering die's release 1.3 with the same
  outline and pins. Each SRAM is clocked only in the cycles in which it is
  read or written, each code macro is read only when the code window needs
  its word, and registers that are read once a frame or hold once their
  work is done are clocked only then.
- Release 1.5 is the wide outline (196.560 x 140.400 um) for a second die,
  a tester for 16-element arrays that places two instances side by side
  and runs them at 1.0 GHz: release 1.4's sources and netlist of synthesis,
  the stream on the north edge, the samples on the south edge and APB,
  clocks and scan on the west edge, 77.51 mW at TT on the workload.

![Block layout by unit](doc/images/mpr_layout.png)

Run r22, release 1.4 (commit cc99f50), routed and after its ECO stage,
drawn by `flow/layout_image.py`. The nine SRAMs stand in three columns on
the west side, toward the parameter stream, where every release has them;
each SRAM's clock gate stands beside its clock pin. The eight lanes fill
the east side, north to south, beside their output pins. Each lane's
first pipeline stages sit in the west next to the sequencer, which is why
the lane colours also appear there. The black squares are the 38
spare-cell groups. Clock-tree and repair buffers are grey, and the supply
straps are not drawn.

![Wide outline layout by unit](doc/images/mpr_wide_layout.png)

Run r26, release 1.5 (commit 0774e4f), the wide outline routed and after
its ECO stage. The nine SRAMs stand in a band of five columns along the
north edge, toward the geometry engine: the two lane-field parameter
macros facing each other across channel 1, the rates' parameter macro
facing the state macros across channel 2, and the code macros back to back
with the state macros. The eight lanes fill the strip under the band, lane
0 at the west, and the east region, each above its 32 output pins on the
south edge. The sequencer and the stream fill the channels.

## Releases

Tags do not travel with the repository, so the releases are listed here.

| Version | Commit | Run | What changed |
|---|---|---|---|
| 1.0 | 859c3f6 | r10 | First release: SIGNOFF PASS and every own script; the views read-back missed 17 of 1,848 port checks by up to 7.7 ps, so it was released, not signed off in full |
| 1.1 | d36a141 | r12 | Same RTL, outline, pins, clocks and limits on a new placement: a buffer at every switching port's pin, 38 spare-cell groups for metal-only fixes, 35 ps of extra hold margin on the input paths before routing. Signed off in full from an empty build folder, views read back |
| 1.2 | abb72c4 | r13 | A metal-only change on release 1.1's layout: strobes refused while a swap is pending count as epoch errors, and `ID` reads version 2. Seven spare cells of two groups are connected and 16 nets rerouted, with every other wire held; no cell is added, removed, moved or resized. Signed off in full with its own configuration from an empty build folder, in which release 1.1's stages were built at 4b02dcb; views read back, the patch's DRC windows checked |
| 1.3 | af20a1e | r19 | The 1.1 GHz speed grade: `clk` at 909 ps, a drop-in for release 1.2 (same function, ports, outline and pins, port registers' clock insertion within 10 ps of release 1.2's). Release 1.2's function folded into the sources; the cells placed, clocked and routed anew with a common clock trunk, balance by region, fitted global-route RC and the trunk trimmed by threshold voltage. Signed off in full from an empty build folder, views read back, DRC on five draws |
| 1.4 | cc99f50 | r22 | Power recovery of the 1.1 GHz grade, a drop-in for release 1.3: SRAMs clocked through gates on their own `ce_in`, code macros read by need, lane output stages, shift copies, the code generator and the stream's written flags clocked only when they load. 84.80 mW against 93.77 mW. Signed off in full from an empty build folder, views read back, DRC on five draws |
| 1.5 | 0774e4f | r26 | The wide outline for a second die at 1.0 GHz: release 1.4's sources and synthesis, a band of five macro columns along the north edge, pins on new edges, the `clk` trunk from the west pin to a root below the band. Signed off in full from an empty build folder (its stages before the ECO stage built at 3f5c579, whose inputs for them are the same), views read back, DRC on five draws. Release 1.4 builds unchanged from the same scripts (runs r24 and r27) |

## Release 1.5 targets and results

Release 1.5 is commit 0774e4f, built by run r26 in a clean clone with an
empty build folder on 8 threads (`make signoff OUTLINE=wide CORES=8
SIGNOFF_ARGS=--record`): SIGNOFF PASS with `signoff/mpr_wide.toml` (29
checks passed; frozen, antenna, rebuilt, levels and record not applicable,
the record being written), every own script passing. The clone was started
at 3f5c579, and moved to 0774e4f before the ECO stage, after two ECO
stages had been stopped (run r26's record); the commits differ only in the
ECO stage's script and in documents, so every stage ran from the release
commit's inputs. On the same build, `make release OUTLINE=wide` read the
views back and gave SIGNOFF PASS with `--release`, and `make drc-seeds
OUTLINE=wide` ran seeds 1 to 4, each with its own `--out` (all four pass, 0 violations beyond the stock classes). Later commits change
only documents, run records, `runs/signoff.csv`, the power table's report
target and the structure check's unread-input allowance, which names
`apb_pwdata` bits 8 to 31 one by one. Both releases were rebuilt from an
empty build folder at 777379a, each on its release run's thread count,
with that allowance:

- Run r28, release 1.5 on 8 threads: SIGNOFF PASS with `signoff/mpr_wide.toml` (30 passed, structure 7 of 7, the record check 17 of 17, every figure that r26 recorded equal to its recorded digits), every own script passing; views read back and `--release` SIGNOFF PASS. Its layout fingerprint is `runs/release_1_5.fingerprint`.
- Run r27, release 1.4 on 12 threads: every stage result byte for byte run r22's except the global-route database, from which detailed routing wrote r22's database again; SIGNOFF PASS with `signoff/mpr_1g1.toml` (30 passed, structure 7 of 7, record 17 of 17), every own script passing; views read back and `--release` SIGNOFF PASS. Its layout fingerprint is `runs/release_1_4.fingerprint`.

The DRC draws of seeds 1 to 4 were not run again on r27 or r28.
Figures that rest on the SRAM views are estimates.

| Target | Specification | r26, release 1.5, wide, 1.0 GHz | r22, release 1.4, tall, 1.1 GHz | Status |
|---|---|---|---|---|
| Outline | 1.4 times as wide as tall, die area at most 27,900 um2 | 196.560 x 140.400 um, 27,597 um2 | 141.696 x 196.560 um, 27,852 um2 | met |
| Power at TT on the workload | at most 85.9 mW (`power_mw`, frames 103 to 280) | 77.51 mW: macros 41.18 (19.0 of it the specification's fixed SRAM power), clock 11.05, sequential 13.65, combinational 11.63, leakage 1.23 (estimate) | 84.80 mW at 909 ps | met |
| Setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | `clk` 1.0 ns in `func`, 10 ns in `shift` | +9.9 ps (`func`), +750.4 ps (`shift`); TT +166.0, FF +242.1 ps | +1.1 ps at 909 ps | met |
| Hold at SS, TT and FF, 10 ps uncertainty | met | +14.5, +9.2 and +3.3 ps | +12.5, +8.5 and +3.1 ps | met |
| Hold with the die's `clk` edge | met from a sharp edge to 60 ps | +3.3 ps at FF and +14.5 ps at SS for a pin slew of 0 to 60 ps (`scripts/clock_slew_sweep.py`) | +3.1, +12.4 ps | met |
| Throughput, latency | one word per 100 clocks; 14 clocks as release 1.4 | `bench_frame_cycles` = 100; latency 14 in the RTL bench and the routed netlist | 100, 14 | met |
| Clock tree at SS | skew at most 50 ps, insertion at most 500 ps | skew 27.9 ps, insertion 380.8 to 408.7 ps (mean 393.6); SRAM clock pins 380.8 to 413.4 ps | 25.9 ps, 385.7 to 411.6 ps | met |
| Port registers, clock arrival | within 50 ps of the mean at every corner | +11.5 ps at SS, +8.1 at TT, -6.3 at FF (702 port registers) | 10.9, 7.8 ps | met |
| Clock slew at TT | at most 60 ps | 41.5 ps | 33.8 ps | met |
| Clock insertion for the die (views, mean of the port registers) | reported, no target | `clk` 380.6 ps at SS and 229.5 ps at FF, `pclk` 118.8 and 71.0 ps | `clk` 388.2 and 227.5 ps, trimmed to release 1.2's | reported |
| Hold cells by path class | reported against r22's | 1,828: 957 on SRAM inputs, 233 on input ports, 638 internal | 1,731: 988, 280, 463 | reported |
| Placed cells, cell area | reported | 58,770, 8,390.2 um2 (utilisation 59.5%) | 58,666, 8,370.2 um2 | reported |
| Starting utilisation | 54% | 54.4% of the core at synthesis | 53.8% | met |
| Spare cells | groups of 16, every row site within 30 um | 36 groups on an 8 x 6 grid, every row site within 29.2 um | 38 groups, 28.5 um | met |
| Port buffers, port wires | a buffer at every switching pin, its wire within 5 um of the nearest row | 467 ports within 5 um; every pin within 1.96 um of a row | 467 | met |
| SLVT share | at most 25% of cells | 0.7% | 0.9% | met |
| Static IR drop | 3% per rail, SRAM powers of the statement of work | VDD 1.94%, VSS 1.74% (estimate) | 2.55%, 2.70% | met |
| Register fanout | at most 32 loads | 28 | 28 | met |
| Four-state run after reset | no control output unknown | RTL and routed netlist pass | pass | met |
| Scan | 10 chains, ordered by the placement | 10 chains, shift simulated through all | 10 | met |
| Routing layers | signals M1 to M7, M8 and M9 power | as specified (floorplan check) | the same | met |
| DRC, LVS, routing | clean | 0 router violations; drc passes in the sign-off draw and seeds 1 to 4; lvs passes | clean | met |
| Sign-off | `signoff` PASS with `--release`, nothing open, every own script | SIGNOFF PASS (`signoff/mpr_wide.toml`, record written); `--release` SIGNOFF PASS (30 passed, the record and the locked limits compared, nothing open); every own script passes | PASS | met |
| Hand-off views | built and read back | built; the read-back passes, 1,848 port checks within 1.1 ps | within 2.0 ps | met |

The second die's own notes are in `doc/integration_wide.rst`, the outline
in the specification's section "Wide outline", the runs in `runs/r23` to
`runs/r26`, with the power table of the release run.

## Release 1.4 targets and results

Release 1.4 is commit cc99f50, built by run r22. The build folder began
empty in a clean clone of that commit, and `make signoff CORES=12
SIGNOFF_ARGS=--record` built every stage from synthesis to the ECO stage
and gave SIGNOFF PASS with `signoff/mpr_1g1.toml` (28 checks passed;
frozen, antenna, rebuilt, levels, record and lock not applicable, the
last because that clone had no locked limits beside it), with every own
script passing, in 1 h 20 min. On the same build, `make release` read its
views back (pass) and `signoff run --release` gave SIGNOFF PASS (30 checks passed, the record and the locked limits compared, nothing open); `make
drc-seeds` ran seeds 1 to 4, each with its own `--out`: all four pass (0 violations beyond the stock classes). Later
commits add documents, run records, a report target and an own check
that no stage reads (`make power-table`, and `own-power`, which passes on
r22's report: 84.80 mW), the bench's new checks, and the two-outline
scripts, from which runs r24 and r27 rebuilt release 1.4 (r27 at 777379a, every result byte for byte r22's but the global-route database). Figures that rest on the SRAM views
are estimates, because those views are typical only. The r19 column is
release 1.3.

| Target | Specification | r22, release 1.4 | r19, release 1.3 | Status |
|---|---|---|---|---|
| Power at TT on the workload | at most 85.9 mW (`power_mw`, frames 103 to 280 at 909 ps) | 84.80 mW: macros 45.18 (20.90 of it the specification's fixed SRAM power), clock 11.72, sequential 15.11, combinational 12.78, leakage 1.24 (estimate) | 93.77 mW: 48.87, 13.12, 18.35, 13.43, 1.23 | met |
| Setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | `clk` 909 ps in `func`, 10 ns in `shift` | +1.1 ps (`func`), +710.3 ps (`shift`); TT +133.3, FF +186.8 ps | +16.2 ps, +715.6 ps | met |
| Hold at SS, TT and FF, 10 ps uncertainty | met | +12.5, +8.5 and +3.1 ps | +19.2, +10.2 and +3.0 ps | met |
| Hold with the die's `clk` edge | met from a sharp edge to the 60 ps clock slew limit | +3.1 ps at FF and +12.4 ps at SS for a pin slew of 0 to 60 ps (`scripts/clock_slew_sweep.py`), skew 25.9 ps at SS | +3.0 ps at FF, +19.2 ps at SS | met |
| Throughput | one word per 100 clocks | `bench_frame_cycles` = 100 (locked bench, 16 of 16 items) | 100 | met |
| Latency, last slot to `smp_valid` | 14 clocks, as release 1.2 | 14 in the RTL bench and the routed netlist | 14 | met |
| Port registers' `clk` mean insertion (views) | within 10 ps of release 1.2's (386.4 / 227.5 ps) at SS and FF | 388.2 / 227.5 ps (+1.8 / +0.0) | 379.6 / 234.9 ps (-6.8 / +7.4) | met |
| Port registers' `pclk` mean insertion (views) | within 10 ps of release 1.2's (124.9 / 74.8 ps) | 118.7 / 68.2 ps (-6.2 / -6.6) | 120.0 / 68.9 ps (-4.9 / -5.9) | met |
| SRAM clock pins' latency | within 10 ps of r19's at SS and FF | SS +8.4 to +22.7 ps (7 of 9 over 10 ps), FF -10.1 to +2.0 ps (one 0.1 ps over); against the registers' mean arrival, -8.0 to +6.3 ps at SS and -7.2 to +4.9 ps at FF | 400.3 to 409.6 ps at SS in r22, 380.1 to 399.3 in r19 | missed at SS |
| Clock tree at SS | skew at most 50 ps, insertion at most 500 ps | skew 25.9 ps, insertion 385.7 to 411.6 ps | 32.6 ps, 366.0 to 398.6 ps | met |
| Port registers, clock arrival | within 50 ps of the mean | 10.9 ps at SS, 7.8 ps at FF | 12.2, 8.6 ps | met |
| Clock slew at TT | at most 60 ps | 33.8 ps | 47.6 ps | met |
| Balance buffers, clock power | reported against r19's | 276 inserted (159 tree stage, 117 global routes), 226 in the final netlist, no trunk buffer, 217 clock cells swapped by threshold voltage; clock 11.72 mW | 303 inserted, 297 in the netlist, 1 trunk buffer; 13.12 mW | reported |
| Hold cells | fewer than r19's 1,815, by path class | 1,731: 988 on SRAM inputs, 280 on input ports, 463 internal; 3 on paths within 30 ps of the worst setup slack | 1,815: 926, 313, 576 | met |
| Outline and pins | release 1.1's `DIEAREA` and `PINS` | equal (`own-dropin`); die 141.696 x 196.560 um | the same | met |
| Spare cells | 38 groups of 16, every site within 30 um of a group | 38 complete groups (608 cells), every row site within 28.5 um | the same | met |
| Port buffers, port wires | a buffer at every switching pin, first or last cell within 5 um of the nearest row | 467 ports within 5 um of their nearest row | 467 | met |
| Placed cells | not above r19's; about 50,000 | 58,666, of which 608 spare cells, 1,731 hold cells and 457 port buffers | 58,690 | 17% over "about 50,000", as release 1.3 |
| Cell area | not above r19's 8,365.2 um2 | 8,370.2 um2 (+5.0 um2, 0.06%) | 8,365.2 um2 | missed |
| Starting utilisation | 54% | 53.8% of the frozen core at synthesis | 53.9% | met |
| SLVT share, leakage | at most 25% of cells | 0.9% (532 cells; spare cells not counted); leakage 1.24 mW | 0.6%, 1.23 mW | met |
| Static IR drop | 3% per rail, SRAM powers scaled by 1.1 | VDD 2.55%, VSS 2.70% (estimate) | 2.31%, 2.80% | met |
| Register fanout | at most 32 loads | 28 | 28 | met |
| Four-state run after reset | no control output unknown | RTL and routed netlist pass | pass | met |
| Scan | full scan, about 1,000 flip-flops a chain | 10 chains (122 on `pclk`, 988 on each `clk` chain), shift simulated through all | 122, 987 to 988 | met |
| DRC, LVS, routing | clean | 0 router violations; drc passes in the sign-off draw and seeds 1 to 4; lvs passes | drc in five draws | met |
| Mutants, coverage | survivors answered | 27 of 30 and 18 of 20 caught in r22; with the bench of commit ded8983, 30 of 30 and 18 of 20 (seed 1) and 28 of 30 and 18 of 20 (seed 2), survivors listed below; 100% of 1,260 lines and 983 branches | 29 of 30, 20 of 20 | bars met, survivors listed |
| Sign-off | `signoff` PASS with `--release`, nothing open, and every own script | SIGNOFF PASS (`signoff/mpr_1g1.toml`, record and `--release`); every own script passes | PASS | met |
| Hand-off views | built and read back by `make views` | built; the read-back passes, 1,848 port checks within 2.0 ps | within 1.7 ps | met |

For the die, release 1.4 brings new GDS, netlist, SPEF and Liberty views
and the same pins and outline; the SDC files hold the same budgets. The
power for the die's budget is 84.80 mW an instance (estimate). The SRAM
clock gates are in the netlist (ICGx8DC beside each macro); in `shift`
their test enable opens them, as release 1.3 clocked the macros in every
cycle. The integration notes' release 1.4 section gives the insertion
table. The power tables of r19, r20 and r22 (`make power-table`) are in
`runs/`, and the path groups of the release layout in run r22's record.

## Status

Closed: release 1.5, the wide outline, signed off in full as above, and
release 1.4, with the power at 84.80 mW, which the same scripts rebuild
unchanged (runs r24 and r27). The structure check's unread-input allowance
names exactly `apb_pwdata` bits 8 to 31, and passes on both releases'
final netlists (runs r27 and r28). `signoff/pending` is empty. The runs of the wide
outline are recorded in `runs/`:

- r23 (64493c6, 35e9d87): floorplan, placement and two clock trees. The builder's root in channel 2 gave groups at 498 to 523 ps; with both roots moved below the band, 399 to 423 ps.
- r24 (64493c6): release 1.4 rebuilt from the two-outline scripts, byte for byte run r22.
- r25 (to 4af9ac5): routes, ECO stage and a first sign-off. The ECO stage's buffer repair crashed twice in the global router, and once repaired, the patch router left one M3 corner-spacing fault, the one failure of that sign-off.
- r26 (0774e4f): release 1.5.
- r27 (777379a): release 1.4 rebuilt with the exact unread-input allowance; SIGNOFF PASS, `--release` PASS.
- r28 (777379a): release 1.5 rebuilt with the exact unread-input allowance; SIGNOFF PASS, `--release` PASS.

Two targets of release 1.4 are missed and listed, and the runs of the
power recovery are recorded in `runs/`:

- r20 (a388676): the RTL levers on the 1.3 flow. 84.94 mW on its routed layout before the ECO stage, but the SRAM gates (ICGx2) were hung two to four tree levels up, every group arrived about 20 ps later on the global routes, and the ECO stage stopped with signal 11 while repairing `scan_en` into the clock gates' test enables, a path that `func` does not time.
- r21 (6f5cb94): ICGx8DC SRAM gates, setup repaired with `scan_en` held low. Stopped by hand in detailed routing when CI found the lane shift copies' source driving 97 loads.
- r22 (cc99f50): the fanout fixed; release 1.4.

Missed, with their causes:

- The SRAM clock pins' latency is not within 10 ps of r19's at SS: 8.4 to 22.7 ps later (7 of 9 over), at FF -10.1 to +2.0 ps (one 0.1 ps over). The ECO stage's trim, which holds the port registers to release 1.2's insertion in the views, moved the whole tree by +16.4 ps at SS against r19 (r19's trim took 14 ps out at SS, r22's added 16), and the macros moved with it. Against the registers' mean arrival each macro stays within -8.0 to +6.3 ps of its place in r19 at SS and -7.2 to +4.9 ps at FF. The macro paths were timed and repaired again on the new tree (SRAM-input hold cells 988 against 926).
- Cell area is 5.0 um2 (0.06%) above r19's: 18 more clock gates than r19 (155 against 137, copies by location counted) and the nine SRAM gates at ICGx8DC (0.70 um2 each, where r19 had a 0.23 um2 BUFx12 per macro) outweigh the 84 fewer hold cells. Placed cells are 24 fewer than r19's.

Weaknesses that stay, with their reasons:

- Setup at SS is +1.1 ps on the release layout (`g_lane[5]` `offset3_q[18]` from `u_seq` `lane_delay[113]`, the `1540 x D` shift-add edge), against +16.2 ps in r19.
- Mutant survivors, the bars met. The bench now answers release 1.4's survivors 8, 23 and 27: each SRAM model fails the run on a clock edge that finds its `ce_in` low (8), the `extremes` run saturates every lane's I and Q in both signs and reads `SAT` against the model (23), and `reset_core` shows the lane sums through a second core reset (27). Left with reasons, from the draw of seed 1 (30 of 30 and 18 of 20 caught): 103 (lane 3's shift-copy gate enable inverted during reset) and 110 (lane 0's slot-0 flags not reset), which differ only while a reset lasts and feed stages that slot 0 of frame 0 rewrites before any word leaves. From the draw of seed 2 (28 of 30 and 18 of 20): 5 (a status synchroniser stage inverted, which delays the status copy by one `pclk`, well inside the interface's 1 us), 10 (stream beats not masked by the reset root in the two edges before the stream's own reset, while `prm_ready` is low), 95 (the even-word code macro read in every active slot; only power changes, and `ce_in` is high, so the model's check cannot see it) and 106 (the code generator's write flag not reset; it rewrites the same word from frame 0). A random differential simulation of 103 and 110, outside the repository, showed no port difference.
- The SRAM models' check sees a gate open in an idle cycle. A gate closed in an enabled cycle fails the bench only through the function (the sign-off fault `state_gate_closed` fails 11 of 12 runs), and `make macro-clocks` sees both directions.
- Under the sign-off fault `state_gate_closed`, `make macro-clocks` printed `check_macro_clocks: FAIL macro clock differs from ce_in in 948 cycles: u_state_b_lo in 12 of 12 runs` and exited 1 in the sign-off's copy (run r22's fault log). The 2 that was read before is GNU make's own code for a failed recipe.
- At the third edge of a second core reset before the first `smp_valid`, `smp_data` reads zero only if no active ray had its slot in the 16 cycles before edge R of the first reset; otherwise the products of those slots can reach the cleared sums. From the fourth edge it reads zero in every case (interface specification, "Resets").
- The `clk` pin's lighter load (design review S5) and the `pclk` trim measure's 4.1 ps, as in release 1.3.
- Placed cells stay 17% over the statement of work's "about 50,000", which the specification now corrects with the count by class (logic 53,539, clock tree 2,331, hold cells 1,731, port buffers 457, spare cells 608 in run r22).

Releases 1.1 and 1.2 are built from commit abb72c4 and release 1.3 from
commit af20a1e, whose READMEs give their commands.

## Use

Tools: the installed `signoff` command (the project's sign-off), Yosys with
slang, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator, Icarus
Verilog, SymbiYosys with Yices, KLayout's Python module (`$PYTHON_EXE`),
Python 3.

Releases 1.1 and 1.2 are built from commit abb72c4 with its own README.
Main builds the 1.1 GHz grade in the tall outline, and with `OUTLINE=wide`
on any flow or sign-off target the wide outline, in `build/flow_wide`,
`build/signoff/full_wide` and `build/views_wide`, signed off with
`signoff/mpr_wide.toml`. Release 1.5 is `make signoff OUTLINE=wide CORES=8
SIGNOFF_ARGS=--record`, then `make release OUTLINE=wide` and `make
drc-seeds OUTLINE=wide`.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off function checks (lock, design, bench, mutants, coverage), model tests, own-check tests and proofs, the macro clock and code window checks, the flow through placement, the fanout, floorplan and placement checks, `signoff run --early` on the placed database, and the wide outline's floorplan with its floorplan check and the check's two failing cases |
| `make bench` | the testbench runs through `signoff` |
| `make model-test` | the reference model's unit tests |
| `make model-cases` | regenerates `tests/cases/workload_*.hex` |
| `make formal` | the proof that the stream's write select equals release 1.2's, and its failing case |
| `make macro-clocks` | every run of the locked bench with a monitor on each SRAM: its clock edges against its `ce_in`, cycle by cycle |
| `make window-test` | the code window fetch's own bench over every chip position (c = 0, 62, 63, 1021 and 1022 named), and its two failing copies |
| `make synth`, `make floorplan`, `make place` | flow stages, each restarted only when its inputs' content changes; `OUTLINE=wide` builds the wide outline |
| `make cts`, `make grt`, `make route`, `make final`, `make eco` | later flow stages |
| `make path-groups PATH_GROUPS_STAGE=5_1_grt` | the endpoints near failing at a stage, grouped by pipeline edge, port and crossing |
| `make signoff` | the flow to its ECO stage, the full `signoff run` with `signoff/mpr_1g1.toml` and every own script (1 h 20 min from an empty build on 12 threads, run r22) |
| `make power-table` | power by component, unit, SRAM pin class, clock gate, register group and hold-cell class from the sign-off run in `build/signoff/full` |
| `make drc-seeds` | sign-off's DRC on the draws of seeds 1 to 4, each in a folder of its own |
| `make insertion-report` | the port registers' clock insertion of the final layout, on the views' measure and with the port's driving cell |
| `make views` | GDS, LEF, Liberty at SS and FF, netlist, SPEF and an SDC for each mode, read back by `scripts/check_views.py` |
| `make release` | `make views` and `signoff run --release` on the signed-off layout |
| `make patch ECO_CHANGE=... ECO_FINGERPRINT=...`, `make patch-report` | a metal-only change on the build's routed database with every other wire held, and its report (specification, "Metal-only changes after release 1.2") |
| `make layout-image`, `make place-image` | the layout picture from the final database; the placement picture and density map |
| `make design_wide.json` | the wide outline's design file, design.json with `clk` at 1.0 ns |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface specification, integration notes, design review |
| `eco/` | metal-only change tooling: spare-cell queries and connection, held-wire routing, patch reports |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench and the SRAM behavioural models |
| `model/` | Python reference model, C/A code generator, unit tests, case generator |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS configuration, floorplan generator, grid, scan, clock and stage hooks, views |
| `scripts/` | own checks and the quarter-wave table generator |
| `signoff/` | sign-off configuration, limits and open items |
| `runs/` | run table and records |
| `tests/cases/` | test inputs written by the project |
| `tests/formal/` | proofs of RTL changes made for timing |
