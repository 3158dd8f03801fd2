# Badenite-MPR

Badenite-MPR is the multipath ray renderer of a GNSS antenna-array signal
simulator. It renders GPS L1 C/A at complex baseband, 10 MS/s, for eight
antenna element lanes: every 100-clock frame it advances 96 rays (one
satellite path each, direct or reflected, with its own delay, Doppler and
attenuation) and emits one 256-bit word of I and Q samples. It is a flat
ASAP7 hard macro at 1.0 GHz with nine SRAM macros.

![Routed block](doc/images/mpr_routed.png)

The picture shows run r04 after routing and the ECO stage, signal metals M2
to M7 only: the parameter, state and code macros in three columns on the
west side, the eight lanes stacked north to south on the east side beside
their output pins, and the M6 and M7 supply straps over everything.

## Targets and results

The figures are from run r04 (commit 23ba3f9, RTL of f1f4b09) and its full
`signoff run`, unless a row says otherwise. The design is not signed off:
that run ended in SIGNOFF FAIL on the two items below marked open.

| Target | Specification | Measured (r04) | Status |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV | 1.0 GHz | +37.1 ps worst setup slack, `func` mode (estimate: SRAM views are typical only) | met |
| Hold at SS, TT and FF | met | +2.3 ps worst, both modes | met |
| Shift mode | 100 MHz | +815.9 ps setup, +2.3 ps hold | met |
| Throughput | one word per 100 clocks | `bench_frame_cycles` = 100 | met |
| Latency, last slot to `smp_valid` | at most 16 clocks | 14 in the RTL bench and in the final netlist (`check_latency.py`) | met |
| Lanes | 7 to 9 | 8 | met |
| Placed cells | about 50,000 | 51,669 after placement; 64,135 in the final layout, with 11,913 repair buffers, mostly hold buffers (about half of them on scan paths) | over |
| Starting utilisation | 54% | 53.1% of the core at synthesis, 55.5% with scan flip-flops | met |
| Outline | 1.4 times as tall as wide | core 137.376 x 192.240 um (1.40), die 141.696 x 196.560 um | met |
| SLVT share | at most 25% of cells | 0.6% | met |
| Register fanout | at most 32 loads | 31 on the final netlist | met |
| Scan chains | about 1,000 flip-flops each | 122 (`pclk`) and 937 to 938; shift simulated through all ten | met |
| Port registers, clock arrival | within 50 ps of the mean | 42.3 ps at SS | met |
| Clock slew at TT | at most 60 ps | 34.4 ps | met |
| Static IR drop | 3% per rail | VDD 2.73%, VSS 3.30% in r04; VDD 2.49%, VSS 2.52% on r05's routed layout before its ECO stage (estimates: SRAM powers assumed) | met on r05, full run to come |
| Ports driven through a buffer | every switching port | `scan_out[0]` straight from a flip-flop in r04; every port buffered on r05's routed layout | met on r05, full run to come |
| Four-state run after reset | no control output unknown | RTL passes; netlist shows X sample and status bits from gate-level pessimism | open |
| Power at TT on the workload | (reported) | 84.2 mW, 44.6 mW of it in the SRAMs (estimate) | - |
| Sign-off | `signoff` PASS | r04: SIGNOFF FAIL on ir and electrical (and two stale pending rows); r05: ir and electrical pass with `--only` before the ECO stage, no full run | open |

## Status

The RTL is frozen at commit f1f4b09 (see the specification's "RTL freeze").
Closed: specification, reference model, full-size RTL, testbench (11 runs,
mutants 29 of 30 and 19 of 20 caught, 100% line and branch coverage),
constraints for the `func` and `shift` modes, the full flow to GDS with
scan stitching, clock tree, routing and a scripted ECO stage, the hand-off
views, and a full sign-off run in both modes (r04).

Open: the VSS drop and the unbuffered `scan_out[0]` of r04. Commit 675984c
halves the pitch of the M8 and M9 supply mesh (2.52% on r04's block with
r04's powers) and buffers every scan output. Its run r05 routed with 0
violations (+31.4 ps setup in the final report) and was stopped in the ECO
stage. On its routed layout before that stage, `signoff run --only
ir,electrical` passed both fixed items (VSS drop 2.52%, every port
buffered); a full sign-off run of r05 has not been made. Most of the 11,753
repair buffers are hold buffers: about half drive scan inputs, between
neighbouring flip-flops on different clock leaves, and scan reordering on
the built tree is the planned way to cut them. The four-state run of the final netlist shows unknown sample
and status bits, traced to gate-level pessimism in the accumulator's slot-0
load (`runs/r03-first-route.rst`); the RTL run is clean. The cell count is
over the planned 50,000 because of scan-path hold buffers.

## Use

Tools: the installed `signoff` command (the project's sign-off), Yosys with
slang, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator, Icarus
Verilog, Python 3.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off function checks (lock, design, bench, mutants, coverage), model tests, own-check tests, the flow through placement, the fanout, floorplan and placement checks, and `signoff run --early` on the placed database |
| `make bench` | the testbench runs through `signoff` |
| `make model-test` | the reference model's unit tests |
| `make model-cases` | regenerates `tests/cases/workload_*.hex` |
| `make synth`, `make floorplan`, `make place` | flow stages, each restarted only when its inputs' content changes |
| `make cts`, `make grt`, `make route`, `make final`, `make eco`, `make views` | later flow stages and the hand-off views |
| `make signoff` | rebuilds the flow to GDS as needed, then the full `signoff run` and every own script on the final layout (about 2.5 hours from an empty build) |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface specification, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench and the SRAM behavioural models |
| `model/` | Python reference model, C/A code generator, unit tests, case generator |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS configuration, floorplan generator, grid, scan and stage hooks |
| `scripts/` | own checks and the quarter-wave table generator |
| `signoff/` | sign-off configuration and limits |
| `runs/` | run table and records |
| `tests/cases/` | test inputs written by the project |
