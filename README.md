# Badenite-MPR

Badenite-MPR is the multipath ray renderer of a GNSS antenna-array signal
simulator. It renders GPS L1 C/A at complex baseband, 10 MS/s, for eight
antenna element lanes: every 100-clock frame it advances 96 rays (one
satellite path each, direct or reflected, with its own delay, Doppler and
attenuation) and emits one 256-bit word of I and Q samples. It is a flat
ASAP7 hard macro at 1.0 GHz with nine SRAM macros, 141.696 x 196.560 um.

![Block layout by unit](doc/images/mpr_layout.png)

Run r06 (commit 68d314a), routed, before its ECO stage. The nine SRAMs
stand in three columns on the west side, toward the parameter stream. The
eight lanes fill the east side, north to south, beside their output pins.
Each lane's first pipeline stages sit in the west next to the sequencer,
which is why the lane colours also appear there. Clock-tree and repair
buffers are grey, and the supply straps are not drawn.

## Targets and results

The block is not signed off. The figures come from run r06 (commit
68d314a), the full sign-off run of its routed layout before the ECO stage,
whose verdict was SIGNOFF FAIL on hold (before the ECO), port skew and the
run record. The ECO stage of r06 stopped with a router error and was not
completed. Run r05 (flow of commit 675984c, made at 9b6bd41) is the last
layout that the command signed off (SIGNOFF PASS); its RTL still failed the
netlist four-state run. Figures that rest on the SRAM views are estimates,
because those views are typical only.

| Target | Specification | r06 (68d314a) | r05 (9b6bd41) | Status |
|---|---|---|---|---|
| Setup at SS 0.63 V 100 C, 5% OCV, both modes | 1.0 GHz core, 100 MHz shift | +45.9 ps (`func`), +789.9 ps (`shift`) | +31.5 ps | met |
| Hold at SS, TT and FF | met | -4.4 ps at FF on 7 endpoints, before the ECO stage | +1.6 ps after the ECO stage | open |
| Throughput | one word per 100 clocks | `bench_frame_cycles` = 100 | 100 | met |
| Latency, last slot to `smp_valid` | at most 16 clocks | 14 in the RTL bench and the netlist | 14 | met |
| Lanes | 7 to 9 | 8 | 8 | met |
| Placed cells | about 50,000 | 55,972 (51,005 logic cells), 1,584 hold buffers | 64,004, 10,498 hold buffers | 12% over |
| Cell area, power at TT on the workload | (reported) | 7,974.1 um2, 83.4 mW (44.5 mW SRAM, estimate) | 8,472.5 um2, 84.1 mW | - |
| Starting utilisation | 54% | 53.3% of the frozen core at synthesis | 53.1% | met |
| Outline | 1.4 times as tall as wide, at most 27,900 um2 | die 141.696 x 196.560 um (27,851.8 um2), core 137.376 x 192.240 um | same | met |
| SLVT share | at most 25% of cells | 0.6% | 0.6% | met |
| Register fanout | at most 32 loads | 39 (product sign register, fixed in 5c44dee, not yet run) | 31 | open |
| Port registers, clock arrival | within 50 ps of the mean | 50.55 ps at SS (a chain end, fixed in 3c561fe, not yet run) | 41.2 ps | open |
| Clock slew at TT | at most 60 ps | 55.2 ps | 55.5 ps | met |
| Clock tree at SS | skew at most 50 ps, insertion at most 500 ps (clock plan) | skew 85.1 ps, insertion 293.3 to 378.4 ps | 84.9 ps | open |
| Static IR drop | 3% per rail | 2.50% (estimate: SRAM powers assumed) | 2.52% | met |
| Four-state run after reset | no control output unknown | RTL and final netlist pass | netlist failed | met |
| Scan | full scan, about 1,000 flip-flops a chain, synchroniser pairs kept together | 10 chains (122 on `pclk`, 937 to 939 on `clk`), shift simulated through all; the reordering split two synchroniser pairs (fixed, not yet run) | pass | open |
| DRC, LVS, routing | clean | 0 router violations, drc and lvs pass | same | met |
| Mutants, coverage | survivors answered | 29 of 30 and 19 of 20 caught, 100% lines and branches | same | met |
| Sign-off | `signoff` PASS and every own script | SIGNOFF FAIL (hold before ECO, port skew, record) | SIGNOFF PASS, netlist four-state run failed | open |

## Status

Closed: specification, reference model, full-size RTL (changed after the
freeze for the four-state netlist run and the fanout limit, as the
specification's "RTL freeze" lists), testbench (11 runs, with the first
words after each reset checked), constraints for the `func` and `shift`
modes, the flow to GDS with scan stitching, clock gates split by location,
group balancing of the clock tree, chain order by clock leaf, routing and
a scripted ECO stage, the hand-off views with their read-back, and the
integration notes. Against r05, r06 has 8,914 fewer hold buffers (hold
repaired to 5 ps beyond the uncertainty, with the HB delay cells), 8,032
fewer cells and 6% less cell area.

Open, each in `signoff/pending` with its figure: hold after the ECO stage
(the stage stopped with DRT-1231 in r06; 9382833 routes again the nets
beside every new cell), port skew at a chain end (3c561fe), the register
fanout (5c44dee), the clock tree's skew of 85 ps against the clock plan's
50 ps (the balancing reached 35 ps on placement estimates; the routed
spread is not yet traced), the views read-back on the scan outputs
(5c44dee), and two synchroniser pairs that the chain reordering split
(fixed in `flow/scan_order.tcl`). A full run of the commit that carries all these fixes has not
been made. Release 1.0 has not been made.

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
| `make signoff` | rebuilds the flow to GDS as needed, then the full `signoff run` and every own script on the final layout (about 3 hours from an empty build on 8 threads) |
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
