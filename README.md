# Mohaka-SSBS

Mohaka-SSBS is the FR2 SSB beam-sweep synchronizer of an mmWave handset modem, built as an ASAP7 hard macro with a 1.10592 GHz compute clock. It correlates two polarization streams of 8-bit I/Q samples at 15.36 Msps against nine PSS hypotheses in four phase-aligned 32-tap segments, accumulates the metrics of 64 SSBs by 32 lags over repeated sweeps in nine SRAM banks, and keeps the best eight candidates of each receive beam. A 256-bit pass-through bus crosses the block with exactly two register stages.

![Routed block, M2 to M7 only, 315.9 x 160.1 um die: coefficient SRAM at the south-west corner, nine metric banks along the south edge](runs/full_pass2.png)

The block is **not signed off**. The second full pass (runs/full_pass2.rst) built it from an empty build folder to GDS with `make gds`, and `signoff run signoff/ssbs.toml --record` ran complete on it. After the ECO round every check but four passes; the four (rtl, ir, drc, electrical) and the utilization of the project's layout check stand in `signoff/pending` with their figures, so the verdict is SIGNOFF OPEN, not PASS.

RTL freeze is declared at commit 7c42895, the last commit that changed `rtl/`. From then on an RTL change needs a reason from a report, a review or a failing test. The outline is fixed at a 311.58 x 155.79 um core (577 rows, 2:1) inside a 315.90 x 160.11 um die (50,578.7 um2).

## Targets

Figures from the sign-off run of the second full pass after its ECO round (full-3, commit 5b0dcb6) unless the row says otherwise.

| target | specification | measured | run, commit |
|---|---|---|---|
| compute clock at SS, 0.63 V, 100 C | 0.9042 ns, 27 ps setup uncertainty, 5% OCV | setup met with 6.3 ps (bank 2 read-back register to its SRAM's write data) | full-3, 5b0dcb6 |
| hold at FF | 8 ps uncertainty | met with 1.1 ps (scan_in[3] to a lane register), after 188 hold buffers in the ECO round | full-3, 5b0dcb6 |
| clock tree | designed tree, SRAM clocks about 70 ps early | skew 46.5 ps at SS and 35.2 ps at FF, port-register offset 18.2 / 18.5 ps, SRAM lead 68.6 to 79.6 ps at FF, 4,163 hold buffers | cts-3, 06fddc9 |
| configuration clock | 4.069 ns, 120 ps uncertainty | setup and hold met | full-3, 5b0dcb6 |
| throughput | 72 segments per sample | 72 (`FIGURE segments_per_sample`, 36 at 16 lanes) | full-3, 5b0dcb6 |
| port budgets | 400, 450/410, 360, 1800/1600 ps | signoff sdc, constrained and clocks pass | full-3, 5b0dcb6 |
| modes | func and 10 ns shift | both timed at SS, TT and FF, setup and hold met in each | full-3, 5b0dcb6 |
| scan | 16 chains | 16 chains of 678 to 679 flops, 2 lockup latches; scan shift simulation passes on the final database | full-3, 5b0dcb6 |
| routing | no overflow, M1 to M7 for signals | 0 overflow at global route, 0 router markers after detailed and ECO route; signoff routing passes | grt-2, full-3, 5b0dcb6 |
| DRC and LVS | no class of error beyond a stock block's | LVS passes; DRC: 208 M4.S.2, 2 V8.S.1-2 and 8 V8.W.1 markers on 109 of 544 windows | full-3, 5b0dcb6 |
| outline | 2:1, 53% utilization at RTL freeze | 311.58 x 155.79 um core; 53.3% utilization on the final database | full-3, 5b0dcb6 |
| SLVT share | at most 35% of cells | 7.3% | full-3, 5b0dcb6 |
| power | on the workload run | 23.75 mW at TT | full-3, 5b0dcb6 |
| static IR drop | 3% per rail | VDD 6.19% (in one bank channel), VSS within 3% | full-3, 5b0dcb6 |
| coverage | 90% of lines and branches | 99.2% of lines, 98.7% of branches (`signoff` coverage) | full-3, 5b0dcb6 |
| cells | about 50,000 placed (plan) | 81,896 placed after the ECO round, 74,425 after synthesis | full-3, 5b0dcb6 |

Details of each run are in [runs/](runs/runs.rst).

## State of the flow

`make gds` runs every stage from synthesis to the GDS; `make views` writes the hand-off views (abstract LEF, SDC, SS and FF timing models each from a session of its own, netlist and SPEF) and reads them back. `make signoff` runs both, the full `signoff` run and the project's own checks.

Open work, each item with its figure in `signoff/pending`: the `rtl` comparison of the final netlist with the RTL fails on 1,973 datapath registers that it pairs with none, while equivalence with the synthesized netlist and every gate-level bench run pass; the VDD grid needs straps that fit each bank channel; four ports (cfg_rst_n, irq, pt_in_valid, scan_en) meet logic without a buffer; and the DRC markers at bank 0's pin edge and beside the coefficient SRAM are not yet explained.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `ssbs` |
| `tb/` | self-checking testbench and the coefficient SRAM's simulation model |
| `model/` | bit-exact Python model; `gen_cases.py` writes `tests/cases/` |
| `tests/` | generated cases, unit benches, and the project's own checks (floorplan, scan shift, four-state reset, SLVT share) |
| `constraints/` | one SDC per mode (`func.sdc`, `shift.sdc`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, driven by `flow/flow.mk` |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification (`plan.rst`), interface, design review |
| `runs/` | run table, run records and layout pictures |

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's self-checks, the quantizer and rotator unit benches, `signoff run signoff/ssbs.toml --only lock,design,bench,coverage,mutants`, the flow through global placement, `signoff run --early` on the placed database, and the floorplan check. `make signoff` builds the block to GDS, writes the hand-off views, and runs the full `signoff` run and the project's own checks on the final database (scan shift, layout check, SLVT share, four-state reset). From an empty build folder it takes about two hours on 15 cores and runs outside CI. Other targets: `make bench` (all twelve bench runs), `make bench16` (the same runs at 16 lanes on `tests/cases/l16`), `make unit`, `make cases`, `make synth`, `make place`, `make detail_place`, `make scan_stitch`, and the project's own checks `make scan-shift`, `make reset-xcheck` and `make floorplan-check`.

## Tools

The project needs, on `PATH`: `signoff` (the sign-off command; only its `SIGNOFF PASS` counts as signed off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3, GNU make, and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME` (default `/opt/orfs/flow`).
