# Badenite-MPR

Badenite-MPR is the multipath ray renderer of a GNSS antenna-array signal
simulator. It renders GPS L1 C/A at complex baseband for eight antenna
element lanes: every 100-clock frame it advances 96 rays (one satellite
path each, direct or reflected, with its own delay, Doppler and
attenuation) and emits one 256-bit word of I and Q samples. It is a flat
ASAP7 hard macro with nine SRAM macros, 141.696 x 196.560 um.

Release 1.3 is the block's 1.1 GHz speed grade: `clk` at 909 ps, 11 MS/s
at a 100-clock frame. It is a drop-in for release 1.2, which runs at
1.0 GHz: the same function cycle for cycle at the ports (latency 14
included), the same outline, pins and supply pins, and the port
registers' clock insertion within 10 ps of release 1.2's, so the die
keeps its floorplan and its trees. Main holds release 1.3's sources.

![Block layout by unit](doc/images/mpr_layout.png)

Run r19, release 1.3 (commit af20a1e), routed and after its ECO stage,
drawn by `flow/layout_image.py`. The nine SRAMs stand in three columns on
the west side, toward the parameter stream, where releases 1.1 and 1.2
have them; the cells were placed anew at 909 ps. The eight lanes fill the
east side, north to south, beside their output pins. Each lane's first
pipeline stages sit in the west next to the sequencer, which is why the
lane colours also appear there. The black squares are the 38 spare-cell
groups. Clock-tree and repair buffers are grey, and the supply straps are
not drawn.

## Releases

Tags do not travel with the repository, so the releases are listed here.

| Version | Commit | Run | What changed |
|---|---|---|---|
| 1.0 | 859c3f6 | r10 | First release: SIGNOFF PASS and every own script; the views read-back missed 17 of 1,848 port checks by up to 7.7 ps, so it was released, not signed off in full |
| 1.1 | d36a141 | r12 | Same RTL, outline, pins, clocks and limits on a new placement: a buffer at every switching port's pin, 38 spare-cell groups for metal-only fixes, 35 ps of extra hold margin on the input paths before routing. Signed off in full from an empty build folder, views read back |
| 1.2 | abb72c4 | r13 | A metal-only change on release 1.1's layout: strobes refused while a swap is pending count as epoch errors, and `ID` reads version 2. Seven spare cells of two groups are connected and 16 nets rerouted, with every other wire held; no cell is added, removed, moved or resized. Signed off in full with its own configuration from an empty build folder, in which release 1.1's stages were built at 4b02dcb; views read back, the patch's DRC windows checked |
| 1.3 | af20a1e | r19 | The 1.1 GHz speed grade: `clk` at 909 ps, a drop-in for release 1.2 (same function, ports, outline and pins, port registers' clock insertion within 10 ps of release 1.2's). Release 1.2's function folded into the sources; the cells placed, clocked and routed anew with a common clock trunk, balance by region, fitted global-route RC and the trunk trimmed by threshold voltage. Signed off in full from an empty build folder, views read back, DRC on five draws |

## Release 1.3 targets and results

Release 1.3 is commit af20a1e, built by run r19. The build folder began
empty in a clean clone of that commit, and `make signoff CORES=12
SIGNOFF_ARGS=--record` built every stage from synthesis to the ECO stage
and gave SIGNOFF PASS with `signoff/mpr_1g1.toml` (29 checks passed;
frozen, antenna, rebuilt, levels and record not applicable), with every
own script passing, in 1 h 15 min. On the same build, `make release` read
its views back (pass) and `signoff run --release` gave SIGNOFF PASS (30
checks passed, the record compared, nothing open); `make drc-seeds` ran
seeds 1 to 4, each with its own `--out`, all passing. Commits after
af20a1e change only documents, run records, `runs/signoff.csv` and two
report targets that no stage reads: the new `make insertion-report`, and
`make path-groups`, which now refuses a SPEF that it cannot read in full. Figures that
rest on the SRAM views are estimates, because those views are typical
only. The r13 column is release 1.2, at 1.0 GHz.

| Target | Specification | r19, release 1.3 (909 ps) | r13, release 1.2 (1.0 ns) | Status |
|---|---|---|---|---|
| Setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | `clk` 909 ps in `func`, 10 ns in `shift` | +16.2 ps (`func`), +715.6 ps (`shift`) | +24.5 ps at 1.0 ns, +807.7 ps | met |
| Hold at SS, TT and FF, 10 ps uncertainty | met | +19.2, +10.2 and +3.0 ps | +5.2, +5.0 and +3.0 ps | met |
| Hold with the die's `clk` edge | met from a sharp edge to the 60 ps clock slew limit | +3.0 ps at FF and +19.2 ps at SS for a pin slew of 0 to 60 ps (`scripts/clock_slew_sweep.py`), skew 32.6 ps at SS | +3.0 ps at FF | met |
| Throughput | one word per 100 clocks | `bench_frame_cycles` = 100 (locked bench, 16 of 16 items) | 100 | met |
| Latency, last slot to `smp_valid` | 14 clocks, as release 1.2 | 14 in the RTL bench and the routed netlist | 14 | met |
| Port registers' `clk` mean insertion (views) | within 10 ps of release 1.2's at SS and FF | 379.6 / 234.9 ps (-6.8 / +7.4) | 386.4 / 227.5 ps | met |
| Port registers' `pclk` mean insertion (views) | within 10 ps of release 1.2's | 120.0 / 68.9 ps (-4.9 / -5.9) | 124.9 / 74.8 ps | met |
| Clock tree at SS | skew at most 50 ps, insertion at most 500 ps | skew 32.6 ps, insertion 366.0 to 398.6 ps | 24.0 ps, 405.3 to 429.2 ps | met |
| Port registers, clock arrival | within 50 ps of the mean | 12.2 ps at SS, 8.6 ps at FF | 5.8, 11.0 ps | met |
| Clock slew at TT | at most 60 ps | 47.6 ps | 49.9 ps | met |
| Balance buffers | far fewer than release 1.2's | 303 inserted (114 tree stage, 189 global routes), 297 in the final netlist, and 1 trunk buffer | 1,716 | met |
| Hold cells | fewer than release 1.2's; those on near-critical paths reported | 1,815, of which 7 on paths within 30 ps of the worst setup slack | 2,254 | met |
| Outline and pins | release 1.1's `DIEAREA` and `PINS` | equal (`own-dropin`); die 141.696 x 196.560 um, core 137.376 x 192.240 um | the same | met |
| Spare cells | 38 groups of 16, every site within 30 um of a group | 38 complete groups (608 cells), every row site within 28.5 um | the same | met |
| Port buffers, port wires | a buffer at every switching pin, first or last cell within 5 um of the nearest row | 467 port buffers; every port within 5 um of its nearest row, largest 22.2 um on `prm_data[117]` (row 19.9 um away) | the same | met |
| Placed cells | about 50,000 | 58,690, of which 608 spare cells, 1,815 hold cells and 467 port buffers | 59,097 | 17% over |
| Starting utilisation | 54% | 53.9% of the frozen core at synthesis | 53.3% | met |
| SLVT share, leakage | at most 25% of cells | 0.6% (363 cells; spare cells not counted); leakage 1.23 mW | 0.8%, 1.2 mW | met |
| Power at TT on the workload | reported, at the workload's period | 93.77 mW with the workload at 0.91 ns: macros 48.87, clock 13.12, sequential 18.35, combinational 13.43, leakage 1.23 mW (estimate) | 85.89 mW: 44.5, 13.3, 15.9, 12.2, 1.2 mW (1.0 ns) | - |
| Static IR drop | 3% per rail, SRAM powers scaled by 1.1 | VDD 2.31%, VSS 2.80% (estimate) | 2.06%, 2.55% (1.0 GHz powers) | met |
| Register fanout | at most 32 loads | 28 | 32 | met |
| Four-state run after reset | no control output unknown | RTL and routed netlist pass | pass | met |
| Scan | full scan, about 1,000 flip-flops a chain, synchroniser pairs kept | 10 chains (122 on `pclk`, 987 to 988 on `clk`), shift simulated through all | 122, 940 to 941 | met |
| DRC, LVS, routing | clean | 0 router violations; drc passes in the sign-off draw and seeds 1 to 4; lvs passes | drc in two draws | met |
| Mutants, coverage | survivors answered | 29 of 30 and 20 of 20 caught (survivor 15: no port can differ), 100% lines and branches | the same | met |
| Sign-off | `signoff` PASS with `--release`, nothing open, and every own script | SIGNOFF PASS (`signoff/mpr_1g1.toml`, record and `--release`); every own script passes | PASS (`signoff/mpr_1_2.toml`) | met |
| Hand-off views | built and read back by `make views` | built; the read-back passes, 1,848 port checks within 1.7 ps | the same | met |

For the die, release 1.3 brings new GDS, netlist, SPEF and Liberty views
and the same pins and outline. The LEF holds the same outline and pins
(`own-dropin` against release 1.1's fingerprint, and the read-back's pin
table); it was not compared byte for byte with release 1.2's file, which
is not kept. The SDC files carry `clk` at 909 ps. The `clk` pin now drives
one BUFx12 (1.52 fF in the model), where release 1.2's pin net reached two
trees' roots: the views, which count from the pin, meet release 1.2's
insertion, but a die whose last buffer before the pin is as weak as the
assumed BUFx2 sees the port registers 27.1 ps earlier at SS (`make
insertion-report`). The integration notes' release 1.3 section gives both
measures and the sweep of the die's clock edge. The path groups of the
release layout, by pipeline edge, are in run r19's record and the
specification's stage balance.

## Status

Closed: release 1.3, as above. Every target of the table is met but the
placed-cell count, which stays 17% over the statement of work's "about
50,000" as in release 1.2, and `signoff/pending` is empty. The runs of the grade (records in `runs/`):

- r14 (9e73e84): release 1.2's flow at 909 ps to global routing, with path groups by pipeline edge at each stage, and release 1.2's layout timed at 909 ps (-66.5 ps). The losses were hold cells on setup paths, no common clock path between the flip-flops' and the clock gates' trees, and OCV on the input paths' whole insertion.
- r15 (b6a5fde): clock balance by region (139 + 146 balance buffers against 835 + 753), global-route RC fitted to extraction, 22 ps in place of 35 ps of input hold margin, no input hold cell on a path with less than 30 ps of setup slack. Routed: +8.2 ps setup, -2.9 ps hold at FF on the flow's extraction.
- r16 (d42981d): r15 with a common clock trunk from the north pin. Routed, judged by sign-off before its ECO stage: setup +6.2 ps, hold -3.9 ps at FF, `pclk` 15.6 ps early.
- r17 (fc5c991): the RTL fanout fixes, to global routing: +19.7 ps setup, +5.0 ps hold.
- r18 (5362681): the first release run. SIGNOFF PASS, `--release`, the DRC seeds and every own script passed, but the views put the `clk` port registers 14.2 ps (SS) and 13.0 ps (FF) after release 1.2's, because the ECO stage's trim measured late and early arrivals with the port's driving cell. Not released.
- r19 (af20a1e): the trim on the views' own measure; release 1.3.

Open: nothing for the release. Weaknesses that stay, with their reasons:

- The `clk` pin's lighter load (design review S5): not changed, since the drop-in is stated on the views' insertion; the die must time its `clk` paths to the new models.
- For `pclk`, whose pin net is long, the ECO stage's trim measure also takes off the pin net's wire and reads 4.1 ps under the views (r18's layout); the views, on which the target is judged, read -4.9 and -5.9 ps.
- Placed cells stay 17% over the statement of work's "about 50,000", as in release 1.2 (1,815 hold cells, 608 spare cells, 467 port buffers and the fanout copies).

Releases 1.1 and 1.2 are built from commit abb72c4, whose README gives
their commands; run r13's record gives release 1.2's build.

## Use

Tools: the installed `signoff` command (the project's sign-off), Yosys with
slang, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator, Icarus
Verilog, SymbiYosys with Yices, KLayout's Python module (`$PYTHON_EXE`),
Python 3.

Releases 1.1 and 1.2 are built from commit abb72c4 with its own README.
Main builds the 1.1 GHz grade.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off function checks (lock, design, bench, mutants, coverage), model tests, own-check tests and proofs, the flow through placement, the fanout, floorplan and placement checks, and `signoff run --early` on the placed database |
| `make bench` | the testbench runs through `signoff` |
| `make model-test` | the reference model's unit tests |
| `make model-cases` | regenerates `tests/cases/workload_*.hex` |
| `make formal` | the proof that the stream's write select equals release 1.2's, and its failing case |
| `make synth`, `make floorplan`, `make place` | flow stages, each restarted only when its inputs' content changes |
| `make cts`, `make grt`, `make route`, `make final`, `make eco` | later flow stages |
| `make path-groups PATH_GROUPS_STAGE=5_1_grt` | the endpoints near failing at a stage, grouped by pipeline edge, port and crossing |
| `make signoff` | the flow to its ECO stage, the full `signoff run` with `signoff/mpr_1g1.toml` and every own script (1 h 15 min from an empty build on 12 threads, run r19) |
| `make drc-seeds` | sign-off's DRC on the draws of seeds 1 to 4, each in a folder of its own |
| `make insertion-report` | the port registers' clock insertion of the final layout, on the views' measure and with the port's driving cell |
| `make views` | GDS, LEF, Liberty at SS and FF, netlist, SPEF and an SDC for each mode, read back by `scripts/check_views.py` |
| `make release` | `make views` and `signoff run --release` on the signed-off layout |
| `make patch ECO_CHANGE=... ECO_FINGERPRINT=...`, `make patch-report` | a metal-only change on the build's routed database with every other wire held, and its report (specification, "Metal-only changes after release 1.2") |
| `make layout-image` | the layout picture, from the final database |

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
