# Badenite-MPR

Badenite-MPR is the multipath ray renderer of a GNSS antenna-array signal
simulator. It renders GPS L1 C/A at complex baseband for eight antenna
element lanes: every 100-clock frame it advances 96 rays (one satellite
path each, direct or reflected, with its own delay, Doppler and
attenuation) and emits one 256-bit word of I and Q samples. It is a flat
ASAP7 hard macro with nine SRAM macros, 141.696 x 196.560 um. Releases 1.0
to 1.2 run at 1.0 GHz (10 MS/s). The sources on main are the 1.1 GHz speed
grade (11 MS/s at a 100-clock frame), release 1.3, which is to be a
drop-in for release 1.2: the same function cycle for cycle at the ports,
the same outline, pins and clock insertion. It is not released yet.

![Block layout by unit](doc/images/mpr_layout.png)

Run r12, release 1.1 (commit d36a141), routed and after its ECO stage,
drawn by `flow/layout_image.py`. Release 1.2 has the same cells in the
same places: its patch only connects seven of the spare cells and
reroutes 16 nets. The nine SRAMs stand in three columns on
the west side, toward the parameter stream. The eight lanes fill the east
side, north to south, beside their output pins. Each lane's first pipeline
stages sit in the west next to the sequencer, which is why the lane
colours also appear there. The black squares are the 38 spare-cell groups.
Clock-tree and repair buffers are grey, and the supply straps are not
drawn.

## Releases

Tags do not travel with the repository, so the releases are listed here.

| Version | Commit | Run | What changed |
|---|---|---|---|
| 1.0 | 859c3f6 | r10 | First release: SIGNOFF PASS and every own script; the views read-back missed 17 of 1,848 port checks by up to 7.7 ps, so it was released, not signed off in full |
| 1.1 | d36a141 | r12 | Same RTL, outline, pins, clocks and limits on a new placement: a buffer at every switching port's pin, 38 spare-cell groups for metal-only fixes, 35 ps of extra hold margin on the input paths before routing. Signed off in full from an empty build folder, views read back |
| 1.2 | abb72c4 | r13 | A metal-only change on release 1.1's layout: strobes refused while a swap is pending count as epoch errors, and `ID` reads version 2. Seven spare cells of two groups are connected and 16 nets rerouted, with every other wire held; no cell is added, removed, moved or resized. Signed off in full with its own configuration from an empty build folder, in which release 1.1's stages were built at 4b02dcb; views read back, the patch's DRC windows checked |
| 1.3 | - | - | The 1.1 GHz grade: in progress, not released (see below) |

## The 1.1 GHz grade (release 1.3)

Main holds the grade's sources: release 1.2's function folded into `rtl/`,
`tb/`, `model/` and `design.json`, `clk` at 909 ps, and the sign-off
configuration `signoff/mpr_1g1.toml` on the locked 1.1 GHz limits. No
release has been made from them. The runs so far (records in `runs/`):

- r14 (9e73e84): release 1.2's flow at 909 ps to global routing, with path groups by pipeline edge at each stage, and release 1.2's layout timed at 909 ps (-66.5 ps). The losses were hold cells on setup paths, no common clock path between the flip-flops' and the clock gates' trees, and OCV on the input paths' whole insertion.
- r15 (b6a5fde): clock balance by region (139 + 146 balance buffers against 835 + 753), global-route RC fitted to extraction, 22 ps in place of 35 ps of input hold margin, no input hold cell on a path with less than 30 ps of setup slack. Routed: +8.2 ps setup, -2.9 ps hold at FF on the flow's extraction.
- r16 (d42981d): r15 with a common clock trunk from the north pin. Routed, and judged by sign-off before its ECO stage (partial run): setup +6.2 ps at SS, hold -3.9 ps at FF on one scan path, slew over 320 ps on one `scan_en` net, `clk` mean arrival -3.7 ps at SS and +7.7 ps at FF against release 1.2, `pclk` -15.6 ps at SS.
- r17 (fc5c991): the RTL fanout fixes (largest register fanout 27, was 34 at the 909 ps synthesis), to global routing: +19.7 ps setup, +5.0 ps hold, and a tree that the global routes put 24.5 ps early at SS.

![Run r16 by unit](doc/images/mpr_layout_r16.png)

Run r16 (commit d42981d), routed, before its ECO stage, drawn by
`flow/layout_image.py`. The macros, pins and spare-cell groups stand where
release 1.2 has them; the cells were placed anew at 909 ps.

| Target | Specification | r16, before its ECO stage (sign-off, partial) | r13, release 1.2 at 1.0 ns |
|---|---|---|---|
| Setup at SS, `func` | 909 ps | +6.2 ps | +24.5 ps (at 1.0 ns) |
| Hold at SS, TT, FF | met | +7.4, +4.3, -3.9 ps | +5.2, +5.0, +3.0 ps |
| Port registers' `clk` mean arrival | within 10 ps of release 1.2's | not read from views; sign-off's mean of all registers -3.7 ps (SS), +7.7 ps (FF) | 386.4 / 227.5 ps (views) |
| `pclk` arrival | within 10 ps of release 1.2's | sign-off's mean -15.6 ps (SS), -9.3 ps (FF) | 124.9 ps (views, SS) |
| Clock skew, port skew, clock slew at TT | 50, 50, 60 ps | 38.2, 18.0, 34.9 ps | 24.0, 11.0, 49.9 ps |
| Balance buffers | fewer than 1,716 | 343 (164 tree stage, 179 global routes) | 1,716 |
| Hold cells | fewer than 2,254 | 1,942 (HB cells and `hold*` buffers in the final report) | 2,254 |
| Register fanout | at most 32 | 34 at d42981d; 27 at fc5c991 (r17) | 32 |
| Power at TT on the workload, IR | reported; 3% per rail | 92.3 mW with the workload at 0.91 ns (macros 48.9, clock 12.8, sequential 17.4, combinational 13.3, leakage 1.2 mW); VDD 2.23%, VSS 2.76% with the SRAM powers scaled by 1.1 (estimates) | 85.9 mW (macros 44.5, clock 13.3, sequential 15.9, combinational 12.2, leakage 1.2 mW); 2.06% / 2.55% (1.0 ns, estimates) |

## Release 1.2 targets and results

Release 1.2 is commit abb72c4, built by run r13. The build folder began
empty in a clean checkout of commit 4b02dcb, whose sources and flow are
release 1.1's and equal to abb72c4's for every stage up to release 1.1's
database, and `make eco` (8 threads) rebuilt that database in 2 h 43 min.
The checkout then moved to abb72c4, and `make signoff
SIGNOFF_ARGS=--record` redid none of those stages: it held the rebuilt
layout to release 1.1's fingerprint (64 of 64 lines equal, and the DEF is
byte for byte r12's), applied the patch, synthesised the patched sources,
and gave SIGNOFF PASS with `signoff/mpr_1_2.toml` (30 checks passed,
`frozen` among them), with every own script and the patch report passing.
On the same build, `make views` read its views back (pass), `signoff run
signoff/mpr_1_2.toml --release` gave SIGNOFF PASS (31 checks passed, the record compared with the figures just recorded, nothing open), and `make drc-draws` ran
seed 6, which passed and with the sign-off draw checked every window that holds the patch. Commits after abb72c4 change only documents and run
records. Figures that rest on the SRAM views are estimates, because those
views are typical only. The r12 column is release 1.1.

| Target | Specification | r13, release 1.2 | r12, release 1.1 | Status |
|---|---|---|---|---|
| Setup at SS 0.63 V 100 C, 5% OCV, both modes | 1.0 GHz core, 100 MHz shift | +24.5 ps (`func`), +807.7 ps (`shift`) | +24.5, +807.7 ps | met |
| Hold at SS, TT and FF | met | +5.2, +5.0 and +3.0 ps | the same | met |
| Hold with the die's `clk` edge | met from a sharp edge to the 60 ps clock slew limit | +3.0 ps at FF for a `clk` slew of 0 to 60 ps at the pin (`scripts/clock_slew_sweep.py`), skew 24.0 ps | the same | met |
| Patched paths | met at SS and FF | setup +81.1 ps at SS, hold +47.7 ps at FF, least over the seven new nets (`eco/patch_timing.tcl` on the sign-off parasitics) | - | met |
| Throughput | one word per 100 clocks | `bench_frame_cycles` = 100 | 100 | met |
| Latency, last slot to `smp_valid` | at most 16 clocks | 14 in the RTL bench and the routed netlist | 14 | met |
| Lanes | 7 to 9 | 8 | 8 | met |
| Placed cells | about 50,000 | 59,097, of which 608 spare cells (7 in use), 2,254 hold buffers and 467 port buffers | 59,097 | 18% over |
| Cell area, power at TT on the workload | (reported) | 8,280.9 um2, 85.89 mW (44.5 mW SRAM, estimate) | 8,280.9 um2, 85.89 mW | - |
| Starting utilisation | 54% | 53.3% of the frozen core at synthesis | the same | met |
| Outline | 1.4 times as tall as wide, at most 27,900 um2 | die 141.696 x 196.560 um (27,851.8 um2), core 137.376 x 192.240 um | the same | met |
| SLVT share | at most 25% of cells | 0.8% (spare cells not counted) | 0.8% | met |
| Register fanout | at most 32 loads | 32 | 32 | met |
| Port registers, clock arrival | within 50 ps of the mean | 11.0 ps at FF (5.8 ps at SS) | the same | met |
| Clock slew at TT | at most 60 ps | 49.9 ps | 49.9 ps | met |
| Clock tree at SS | skew at most 50 ps, insertion at most 500 ps (clock plan) | skew 24.0 ps, insertion 405.3 to 429.2 ps | the same | met |
| Static IR drop | 3% per rail | VDD 2.06%, VSS 2.55% (estimate: SRAM powers assumed) | the same | met |
| Four-state run after reset | no control output unknown | RTL and routed netlist pass | pass | met |
| Scan | full scan, about 1,000 flip-flops a chain, synchroniser pairs kept together | 10 chains (122 on `pclk`, 940 to 941 on `clk`), shift simulated through all | the same | met |
| Port wires | first or last cell at the pin | every one within 5 um of its nearest row, largest 22.2 um | the same | met |
| Metal-only patch | no cell added, removed, resized or moved; at most 16 nets routed again | 0, 0, 0, 0 and 16 nets (`frozen` with 18 kept items and layers passes) | - | met |
| Masks changed | (reported) | M1 to M5 and V1 to V4; V0, V5 to V9, M6 to M9 and Pad unchanged | - | - |
| DRC, LVS, routing | clean | 0 router violations; drc passes in the sign-off draw and in seed 6's, which between them check all three windows that hold the patch; lvs passes | drc in five draws | met |
| Mutants, coverage | survivors answered | 29 of 30 and 20 of 20 caught on the patched copy (survivor 15: no port can differ), 100% lines and branches | the same | met |
| Sign-off | `signoff` PASS and every own script | SIGNOFF PASS (`signoff/mpr_1_2.toml`); every own script passes | PASS (`signoff/mpr.toml`) | met |
| Hand-off views | built and read back by `make views` | built; the read-back passes, 1,848 port checks within 1.7 ps | the same | met |

The die sees new GDS, netlist, SPEF and Liberty views. The LEF, the two
SDC files and the scan chain report are byte for byte release 1.1's. In
the Liberty models 67 input pins changed at SS (66 at FF); the largest
changes are the setup requirement of `apb_pwrite` (55 ps, against a 4.5 ns
budget), `prm_epoch` (39 ps) and `prm_last` (23 ps), which now reach the
epoch counter through the patch. The integration notes give the details.

## Status

Closed for the grade: release 1.2's function folded into the sources with
the locked testbench passing (16 of 16 runs at 909 ps), mutants and
coverage on main in CI, the 909 ps constraints and crossing bounds, path
groups by pipeline edge (`make path-groups`), the stream's write select
rebuilt for the input paths with a proof by induction in CI (`make
formal`), clock balance by region, the common clock trunk, global-route
RC fitted to extraction with the smaller input hold margin, the RTL
fanout fixes, the drop-in check of outline and pins against release 1.1's
fingerprint (`own-dropin`, its moved-pin case in CI), and the metal-fix
tooling on the current build (`make patch`, replayed on release 1.1's
database to give release 1.2's patch byte for byte).

Open for the grade, as `signoff/pending` lists:

- A routed run of the current RTL (fc5c991 or later): r16's layout has the old RTL, whose register fanout is 34.
- The port registers' `clk` insertion within 10 ps of release 1.2's at SS and FF, and `pclk`'s. The tree-stage trunk padding did not hold it (r17: 24.5 ps early at SS on the global routes). The plan is a trim of the trunk's cells by threshold voltage in the ECO stage on the extracted layout, for `clk` and `pclk`.
- Hold at FF (-3.9 ps) and slew on a `scan_en` net in r16 before its ECO stage. The ECO stage's swaps fixed hold but left setup at -6.6 ps, and its buffer repair goes to the incremental router, which works through the whole die.
- The release run: `make signoff` from an empty build folder at the release commit, every own script, `make views` with its read-back, `--release` and DRC on five seeds.

Releases 1.1 and 1.2 are built from commit abb72c4, whose README gives
their commands. The release 1.2 figures above are run r13's.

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
| `make signoff` | the flow to its ECO stage, the full `signoff run` with `signoff/mpr_1g1.toml` and every own script (about 4 hours from an empty build on 8 threads) |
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
