# Badenite-MPR

Badenite-MPR is the multipath ray renderer of a GNSS antenna-array signal
simulator. It renders GPS L1 C/A at complex baseband, 10 MS/s, for eight
antenna element lanes: every 100-clock frame it advances 96 rays (one
satellite path each, direct or reflected, with its own delay, Doppler and
attenuation) and emits one 256-bit word of I and Q samples. It is a flat
ASAP7 hard macro at 1.0 GHz with nine SRAM macros, 141.696 x 196.560 um.

![Block layout by unit](doc/images/mpr_layout.png)

Run r10, release 1.0 (commit 859c3f6), routed and after its ECO
stage, drawn by `flow/layout_image.py`. The nine SRAMs stand in three
columns on the west side, toward the parameter stream. The eight lanes
fill the east side, north to south, beside their output pins. Each
lane's first pipeline stages sit in the west next to the sequencer, which
is why the lane colours also appear there. Clock-tree and repair buffers
are grey, and the supply straps are not drawn.

## Targets and results

Release 1.0 is commit 859c3f6 (tag `v1.0`), built by run r10. On its layout the
`signoff` command gives SIGNOFF PASS (`make signoff
SIGNOFF_ARGS=--record`, 8 threads) and every own sign-off script passes.
`signoff run signoff/mpr.toml --release` on the same build also gave
SIGNOFF PASS (30 checks passed, the record among them). One hand-off
item of the project's own is open, which the command does not judge, so
release 1.0 is released, not signed off in full: the views read-back
misses 17 of its 1,848 port checks by 5.0 to 7.7 ps (the models of eight
inputs read hold up to 7.7 ps later than the block, because their first
cell stands 50 to 81 um from the pin). r10's build folder
began empty at commit 22bea5f; the release commit differs from it only in
the ECO stage and the open-item list, and the stages' content stamps
rebuilt only the ECO stage and what follows it (`runs/r10-vt-swap-eco.rst`).
A rebuild of the release commit from an empty folder has not been run.
Figures that rest on the SRAM views are estimates, because those views
are typical only.

| Target | Specification | r10, release 1.0 | Status |
|---|---|---|---|
| Setup at SS 0.63 V 100 C, 5% OCV, both modes | 1.0 GHz core, 100 MHz shift | +32.0 ps (`func`), +807.4 ps (`shift`) | met |
| Hold at SS, TT and FF | met | +4.7, +5.0 and +3.0 ps | met |
| Throughput | one word per 100 clocks | `bench_frame_cycles` = 100 | met |
| Latency, last slot to `smp_valid` | at most 16 clocks | 14 in the RTL bench and the routed netlist | met |
| Lanes | 7 to 9 | 8 | met |
| Placed cells | about 50,000 | 58,127 (51,345 logic cells), 1,838 hold buffers | 16% over |
| Cell area, power at TT on the workload | (reported) | 8,170.3 um2, 86.1 mW (44.6 mW SRAM, estimate) | - |
| Starting utilisation | 54% | 53.3% of the frozen core at synthesis | met |
| Outline | 1.4 times as tall as wide, at most 27,900 um2 | die 141.696 x 196.560 um (27,851.8 um2), core 137.376 x 192.240 um | met |
| SLVT share | at most 25% of cells | 1.1% | met |
| Register fanout | at most 32 loads | 32 | met |
| Port registers, clock arrival | within 50 ps of the mean | 10.3 ps at SS | met |
| Clock slew at TT | at most 60 ps | 41.0 ps | met |
| Clock tree at SS | skew at most 50 ps, insertion at most 500 ps (clock plan) | skew 19.2 ps, insertion 392.3 to 411.5 ps | met |
| Static IR drop | 3% per rail | VDD 2.10%, VSS 2.55% (estimate: SRAM powers assumed) | met |
| Four-state run after reset | no control output unknown | RTL and routed netlist pass | met |
| Scan | full scan, about 1,000 flip-flops a chain, synchroniser pairs kept together | 10 chains (122 on `pclk`, 940 to 941 on `clk`), shift simulated through all, every pair kept | met |
| DRC, LVS, routing | clean | 0 router violations, drc and lvs pass | met |
| Mutants, coverage | survivors answered | 29 of 30 and 19 of 20 caught, 100% lines and branches | met |
| Sign-off | `signoff` PASS and every own script | SIGNOFF PASS; every own script passes | met |
| Hand-off views | built and read back by `make views` | built; the read-back fails on 17 of 1,848 port checks, by 5.0 to 7.7 ps over its 5 ps tolerance, on eight inputs whose first cell stands 50 to 81 um from the pin | open |

## Status

Closed: specification, reference model, full-size RTL (changed after the
freeze for the four-state netlist run and the fanout limit, as the
specification's "RTL freeze" lists), testbench (11 runs, with the first
words after each reset checked), constraints for the `func` and `shift`
modes, the flow to GDS with scan stitching, clock gates split by location,
group balancing of the clock tree after the tree and on the global routes,
chain order by clock leaf, routing, an ECO stage that balances the clock
groups and repairs hold by threshold-voltage swaps on the extracted
layout, the hand-off views, and the integration notes. Against r05, the
last layout signed off before, r10 has 8,660 fewer hold buffers, 3.6%
less cell area and 19.2 ps of clock skew at SS instead of 84.9 ps.

Open, in `signoff/pending`: the views read-back. On eight inputs (`apb_psel`, `apb_penable`, three `apb_pwdata` bits and `scan_in[4]`, `scan_in[5]`, `scan_in[9]`) the first cell stands 50 to 81 um from the pin, and a Liberty pin cannot hold that wire, so the models read hold up to 7.7 ps later than the block's own timing; the integration notes tell the die to keep 8 ps of margin there. An input buffer at each pin would remove it and needs a new placement. The
incremental router stops on this block's ECO changes with DRT-1231, so an
ECO that needs new cells would need a full reroute (about 1 h 50 min);
r10's ECO stage needed none.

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
