# Badenite-MPR

Badenite-MPR is the multipath ray renderer of a GNSS antenna-array signal
simulator. It renders GPS L1 C/A at complex baseband, 10 MS/s, for eight
antenna element lanes: every 100-clock frame it advances 96 rays (one
satellite path each, direct or reflected, with its own delay, Doppler and
attenuation) and emits one 256-bit word of I and Q samples. It is a flat
ASAP7 hard macro at 1.0 GHz with nine SRAM macros, 141.696 x 196.560 um.

![Block layout by unit](doc/images/mpr_layout.png)

Run r09 (commit 790957a), routed, before its ECO stage, drawn by
`flow/layout_image.py`. The nine SRAMs stand in three columns on the west
side, toward the parameter stream. The eight lanes fill the east side,
north to south, beside their output pins. Each lane's first pipeline
stages sit in the west next to the sequencer, which is why the lane
colours also appear there. Clock-tree and repair buffers are grey, and
the supply straps are not drawn.

## Targets and results

The block is not signed off, and release 1.0 has not been made. The
newest figures come from run r09 (commit 790957a, built from an empty
build folder): its routed layout before the ECO stage was judged with
`signoff run signoff/mpr.toml -D layout=base/6_final`, which gave SIGNOFF
FAIL on hold, clock slew at TT and the run record (the record check
compares with run r05's recorded figures, since this run was not
recorded). r09's ECO stage stopped with a router error and its full
reroute did not finish within the session. Run r05 (flow of commit
675984c, made at 9b6bd41) is the last layout that the command signed off
(SIGNOFF PASS); its RTL still failed the netlist four-state run. Figures
that rest on the SRAM views are estimates, because those views are
typical only.

| Target | Specification | r09 (790957a), before the ECO stage | r05 (9b6bd41) | Status |
|---|---|---|---|---|
| Setup at SS 0.63 V 100 C, 5% OCV, both modes | 1.0 GHz core, 100 MHz shift | +49.4 ps (`func`), +802.9 ps (`shift`) | +31.5 ps | met |
| Hold at SS, TT and FF | met | -9.2 ps at SS (1 endpoint), -7.7 ps at FF (9 endpoints), before the ECO stage | +1.6 ps after the ECO stage | open |
| Throughput | one word per 100 clocks | `bench_frame_cycles` = 100 | 100 | met |
| Latency, last slot to `smp_valid` | at most 16 clocks | 14 in the RTL bench and the routed netlist | 14 | met |
| Lanes | 7 to 9 | 8 | 8 | met |
| Placed cells | about 50,000 | 57,788 (51,345 logic cells), 1,828 hold buffers | 64,004, 10,498 hold buffers | 16% over |
| Cell area, power at TT on the workload | (reported) | 8,121.0 um2, 85.0 mW (44.6 mW SRAM, estimate) | 8,472.5 um2, 84.1 mW | - |
| Starting utilisation | 54% | 53.3% of the frozen core at synthesis | 53.1% | met |
| Outline | 1.4 times as tall as wide, at most 27,900 um2 | die 141.696 x 196.560 um (27,851.8 um2), core 137.376 x 192.240 um | same | met |
| SLVT share | at most 25% of cells | 0.5% | 0.6% | met |
| Register fanout | at most 32 loads | 32 | 31 | met |
| Port registers, clock arrival | within 50 ps of the mean | 31.7 ps at SS | 41.2 ps | met |
| Clock slew at TT | at most 60 ps | 65.1 ps on 4 pins of one leaf | 55.5 ps | open |
| Clock tree at SS | skew at most 50 ps, insertion at most 500 ps (clock plan) | skew 59.3 ps, insertion 361.0 to 420.3 ps | 84.9 ps | open |
| Static IR drop | 3% per rail | VDD 2.37%, VSS 2.53% (estimate: SRAM powers assumed) | 2.52% | met |
| Four-state run after reset | no control output unknown | RTL and routed netlist pass | netlist failed | met |
| Scan | full scan, about 1,000 flip-flops a chain, synchroniser pairs kept together | 10 chains (122 on `pclk`, 940 to 941 on `clk`), shift simulated through all, every pair kept | pass | met |
| DRC, LVS, routing | clean | 0 router violations, drc and lvs pass | same | met |
| Mutants, coverage | survivors answered | 29 of 30 and 19 of 20 caught, 100% lines and branches | same | met |
| Sign-off | `signoff` PASS and every own script | SIGNOFF FAIL (hold, clock slew, record), own clock-tree script fails | SIGNOFF PASS, netlist four-state run failed | open |

## Status

Closed: specification, reference model, full-size RTL (changed after the
freeze for the four-state netlist run and the fanout limit, as the
specification's "RTL freeze" lists), testbench (11 runs, with the first
words after each reset checked), constraints for the `func` and `shift`
modes, the flow to GDS with scan stitching, clock gates split by location,
group balancing of the clock tree after the tree, on the global routes and
on the extracted layout, chain order by clock leaf, routing and a scripted
ECO stage, the hand-off views with their read-back, and the integration
notes. On r09's layout before its ECO stage the register fanout, the port
register skew, the synchroniser pairs, the four-state netlist run, the
latency, the scan shift and the Vt share all pass. Against r05 it has
8,670 fewer hold buffers and 4% less cell area.

Open, each in `signoff/pending` with its figure: hold (r09's ECO stage did
not finish; commit 9c9d0d1 makes its routing smaller and answers the
router's DRT-1231), the clock tree's skew of 59.3 ps against the clock
plan's 50 ps (balancing on the global routes left a bias between gated
and ungated groups; the ECO stage's balancing on extracted parasitics has
not yet completed a run), clock slew at TT on one long leaf (65.1 ps), and
the views read-back on the scan outputs. No run of one commit has given
SIGNOFF PASS with every fix in.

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
