# Badenite-MPR

Badenite-MPR is the multipath ray renderer of a GNSS antenna-array signal
simulator. It renders GPS L1 C/A at complex baseband, 10 MS/s, for eight
antenna element lanes: every 100-clock frame it advances 96 rays (one
satellite path each, direct or reflected, with its own delay, Doppler and
attenuation) and emits one 256-bit word of I and Q samples. It is a flat
ASAP7 hard macro at 1.0 GHz with nine SRAM macros, 141.696 x 196.560 um.

![Block layout by unit](doc/images/mpr_layout.png)

Run r12, release 1.1 (commit d36a141), routed and after its ECO stage,
drawn by `flow/layout_image.py`. The nine SRAMs stand in three columns on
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

## Targets and results

Release 1.1 is commit d36a141, built by run r12. Its build folder began
empty in a clean checkout of that commit, and `make signoff
SIGNOFF_ARGS=--record` (8 threads) built every stage to GDS and gave
SIGNOFF PASS with every own sign-off script passing; `make views` then
built the hand-off views and read them back (pass), and `signoff run
signoff/mpr.toml --release` on the same build gave SIGNOFF PASS (30 checks passed, the record compared with the figures just recorded, nothing open). The DRC
ran on four more window samples (`--only drc --seed N` for N = 1 to 4, each with its own `--out`): each passed, with 0 violations beyond the stock classes in its 60 of the die's 300 windows. Commits after d36a141
change only documents, run records and the layout picture's legend, none
of them a flow input. Figures that rest on the SRAM views are estimates,
because those views are typical only.

| Target | Specification | r12, release 1.1 | Status |
|---|---|---|---|
| Setup at SS 0.63 V 100 C, 5% OCV, both modes | 1.0 GHz core, 100 MHz shift | +24.5 ps (`func`), +807.7 ps (`shift`) | met |
| Hold at SS, TT and FF | met | +5.2, +5.0 and +3.0 ps | met |
| Hold with the die's `clk` edge | met from a sharp edge to the 60 ps clock slew limit | +3.0 ps at FF and +8.4 to +10.0 ps at SS for a `clk` slew of 0 to 60 ps at the pin, setup +29.3 ps or more, skew 24.0 ps | met |
| Throughput | one word per 100 clocks | `bench_frame_cycles` = 100 | met |
| Latency, last slot to `smp_valid` | at most 16 clocks | 14 in the RTL bench and the routed netlist | met |
| Lanes | 7 to 9 | 8 | met |
| Placed cells | about 50,000 | 59,097 (51,345 logic cells at synthesis), 2,254 hold buffers, 467 port buffers, 608 spare cells | 18% over |
| Cell area, power at TT on the workload | (reported) | 8,280.9 um2, 85.9 mW (44.5 mW SRAM, estimate) | - |
| Starting utilisation | 54% | 53.3% of the frozen core at synthesis | met |
| Outline | 1.4 times as tall as wide, at most 27,900 um2 | die 141.696 x 196.560 um (27,851.8 um2), core 137.376 x 192.240 um | met |
| SLVT share | at most 25% of cells | 0.8% (spare cells not counted) | met |
| Register fanout | at most 32 loads | 32 | met |
| Port registers, clock arrival | within 50 ps of the mean | 11.0 ps at FF (5.8 ps at SS) | met |
| Clock slew at TT | at most 60 ps | 49.9 ps | met |
| Clock tree at SS | skew at most 50 ps, insertion at most 500 ps (clock plan) | skew 24.0 ps, insertion 405.3 to 429.2 ps | met |
| Static IR drop | 3% per rail | VDD 2.06%, VSS 2.55% (estimate: SRAM powers assumed) | met |
| Four-state run after reset | no control output unknown | RTL and routed netlist pass | met |
| Scan | full scan, about 1,000 flip-flops a chain, synchroniser pairs kept together | 10 chains (122 on `pclk`, 940 to 941 on `clk`), shift simulated through all, every pair kept | met |
| Port wires | first or last cell at the pin | every one within 5 um of its nearest row, largest 22.2 um (`prm_data[117]`, nearest row 19.9 um away over the west macros); r10 81.2 um (`scan_in[5]`) | met |
| Spare cells | about 1% of the cells, every register within reach | 38 groups of 16 (608 cells, 81 um2), every row site within 28.5 um of a group (limit 30 um) | met |
| DRC, LVS, routing | clean | 0 router violations; drc passes in the sign-off run's 60 windows and in four more samples of 60 (seeds 1 to 4), lvs passes | met |
| Mutants, coverage | survivors answered | 29 of 30 and 20 of 20 caught (survivor 15: no port can differ), 100% lines and branches | met |
| Sign-off | `signoff` PASS and every own script | SIGNOFF PASS; every own script passes | met |
| Hand-off views | built and read back by `make views` | built; the read-back passes, 1,848 port checks within 1.7 ps (tolerance 5 ps) | met |

## Status

Closed: specification, reference model, full-size RTL (changed after the
freeze for the four-state netlist run and the fanout limit, as the
specification's "RTL freeze" lists), testbench (11 runs, with the first
words after each reset checked and `smp_data` held at zero through a core
reset), constraints for the `func` and `shift` modes, the flow to GDS with
port buffers and spare cells fixed at the floorplan, scan stitching, clock
gates split by location, group balancing of the clock tree after the tree
and on the global routes, chain order by clock leaf, routing, an ECO stage
that balances the clock groups and repairs hold by threshold-voltage swaps
on the extracted layout, the hand-off views with their read-back, the
`clk` edge sweep, and the integration notes. `signoff/pending` is empty.

Open: nothing in the sign-off. The incremental router stopped on this
block's ECO changes with DRT-1231 in runs r06 and r09, so an ECO that
needs new wires may need a full reroute (about 1 h 50 min on 8 threads);
r12's ECO stage needed none. A metal-only fix with the spare cells has
not been tried on the routed block.

## Use

Tools: the installed `signoff` command (the project's sign-off), Yosys with
slang, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator, Icarus
Verilog, KLayout's Python module (`$PYTHON_EXE`), Python 3.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off function checks (lock, design, bench, mutants, coverage), model tests, own-check tests, the flow through placement, the fanout, floorplan and placement checks, and `signoff run --early` on the placed database |
| `make bench` | the testbench runs through `signoff` |
| `make model-test` | the reference model's unit tests |
| `make model-cases` | regenerates `tests/cases/workload_*.hex` |
| `make synth`, `make floorplan`, `make place` | flow stages, each restarted only when its inputs' content changes |
| `make cts`, `make grt`, `make route`, `make final`, `make eco` | later flow stages |
| `make signoff` | rebuilds the flow to GDS as needed, then the full `signoff run` and every own script on the final layout (3 to 4 hours from an empty build on 8 threads; longer when the ECO stage must route again) |
| `make views` | GDS, LEF, Liberty at SS and FF, netlist, SPEF and an SDC for each mode, read back by `scripts/check_views.py` |
| `make layout-image` | the layout picture above, from the final database |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface specification, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench and the SRAM behavioural models |
| `model/` | Python reference model, C/A code generator, unit tests, case generator |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS configuration, floorplan generator, grid, scan, clock and stage hooks, views |
| `scripts/` | own checks and the quarter-wave table generator |
| `signoff/` | sign-off configuration, limits and open items |
| `runs/` | run table and records |
| `tests/cases/` | test inputs written by the project |
