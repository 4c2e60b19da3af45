# Mohaka-SSBS

Mohaka-SSBS is the FR2 SSB beam-sweep synchronizer of an mmWave handset modem, built as an ASAP7 hard macro with a 1.10592 GHz compute clock. It correlates two polarization streams of 8-bit I/Q samples at 15.36 Msps against nine PSS hypotheses in four phase-aligned 32-tap segments, accumulates the metrics of 64 SSBs by 32 lags over repeated sweeps in nine SRAM banks, and keeps the best eight candidates of each receive beam. A 256-bit pass-through bus crosses the block with exactly two register stages.

![Routed block, M2 to M7 only, 318.6 x 161.5 um die: coefficient SRAM at the south-west corner, nine metric banks along the south edge](runs/full_pass3.png)

The block is **not signed off**. The third full pass (runs/full_pass3.rst) built it to GDS with `make signoff` in a clean clone, and `signoff run signoff/ssbs.toml --record` ran complete on it. Every check passes except drc, which counts 210 M4.S.2 markers that lie between two shapes of the kit's bank SRAM abstract (a supply rail ends 24 nm from some of its own signal pins). That item stands in `signoff/pending` as a `tool:` row, with the project's own macro-spacing check in its place, so the verdict is SIGNOFF OPEN, not PASS.

RTL freeze is declared at commit 7c42895, the last commit that changed `rtl/`. From then on an RTL change needs a reason from a report, a review or a failing test. The outline is fixed at a 314.28 x 157.14 um core (582 rows, 2:1) inside a 318.60 x 161.46 um die (51,441.2 um2), which holds the third pass's routed cells, taps and macros at 52.7%.

## Targets

Figures from the sign-off run of the third full pass (full-4, `signoff run signoff/ssbs.toml --record` on the final database of commit 356f82b) unless the row says otherwise.

| target | specification | measured | run, commit |
|---|---|---|---|
| compute clock at SS, 0.63 V, 100 C | 0.9042 ns, 27 ps setup uncertainty, 5% OCV | setup met with 14.5 ps (bank 8 read-back register to its SRAM's write data) | full-4, 356f82b |
| hold at FF | 8 ps uncertainty | met with 2.9 ps in func and shift (lane 8 tap to lane 10 shift register), after 365 hold buffers in the ECO round | full-4, 356f82b |
| clock tree | designed tree, SRAM clocks about 70 ps early | skew 44.7 ps at SS and 55.7 ps at FF, SRAM lead 73.5 to 81.7 ps at FF, 5,079 hold buffers; port-register skew 17.4 to 20.9 ps against 45.2 ps, clock-pin slew 47.9 ps at TT against 60 ps | cts-4, d7109d7; full-4 |
| configuration clock | 4.069 ns, 120 ps uncertainty | setup and hold met | full-4, 356f82b |
| throughput | 72 segments per sample | 72 (`FIGURE segments_per_sample`, 36 at 16 lanes) | full-4, 356f82b |
| port budgets | 400, 450/410, 360, 1800/1600 ps | signoff sdc, constrained and clocks pass | full-4, 356f82b |
| modes | func and 10 ns shift | both timed at SS, TT and FF, setup and hold met in each | full-4, 356f82b |
| scan | 16 chains | 16 chains of 678 to 679 flops, 2 lockup latches; scan shift simulation passes on the final database | full-4, 356f82b |
| routing | no overflow, M1 to M7 for signals | 0 overflow at global route, 0 router markers after detailed and ECO route; signoff routing passes | grt-3, route-5, full-4 |
| RTL against layout | register-by-register comparison | rtl passes (918 of 34,421 points by random runs); equiv and gatesim pass | full-4, 356f82b |
| DRC and LVS | no class of error beyond a stock block's | LVS passes; DRC: 210 M4.S.2 markers on 109 of 544 windows, all between a bank SRAM's own rail and pin (`tool:` row); own macro-spacing check passes | full-4, 356f82b |
| electrical | Liberty and SDC limits, a buffer at each port | 0 slew or capacitance misses, 0 unbuffered ports | full-4, 356f82b |
| outline | 2:1, 53% utilization at RTL freeze | 314.28 x 157.14 um core; 52.7% utilization on the final database | full-4, 356f82b |
| SLVT share | at most 35% of cells | 6.4% | full-4, 356f82b |
| power | on the workload run | 24.65 mW at TT (9.34 mW in the SRAMs, 6.04 mW in the clock network) | full-4, 356f82b |
| static IR drop | 3% per rail | VDD 0.89% (6.2 mV), VSS 1.86% (13.0 mV) | full-4, 356f82b |
| coverage | 90% of lines and branches | 99.2% of lines, 98.7% of branches (`signoff` coverage) | full-4, 356f82b |
| cells | about 50,000 placed (plan) | 85,205 placed after the ECO round, 75,330 after synthesis | full-4, 356f82b |

Details of each run are in [runs/](runs/runs.rst).

## State of the flow

`make gds` runs every stage from synthesis to the GDS; `make views` writes the hand-off views (abstract LEF, SDC, SS and FF timing models each from a session of its own, netlist and SPEF) and reads them back. `make signoff` runs both, the full `signoff` run and the project's own checks.

One item is open in `signoff/pending`, and it is a `tool:` row. The drc check reads the bank SRAM abstract's M4 pins and supply rails as metal, and the kit's fakeram_256x128 abstract ends a supply rail 24 nm from some of its own signal pins, against a 40 nm rule. All 210 M4.S.2 markers of the third pass lie between two such shapes of the macro. `make macro-spacing` (`tests/check_macro_spacing.py`) stands in for the part that the design controls: it holds the own M4 beyond each SRAM pin to the deck's 40 nm and 24 nm spacings from every macro shape, and passes on the third pass's GDS.

The third pass did not run as one uninterrupted `make signoff`. Its first ECO route stopped with DRT-1231, and after the fix make rebuilt the same clean clone from the ECO stage on (runs/full_pass3.rst).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `ssbs` |
| `tb/` | self-checking testbench and the coefficient SRAM's simulation model |
| `model/` | bit-exact Python model; `gen_cases.py` writes `tests/cases/` |
| `tests/` | generated cases, unit benches, and the project's own checks (floorplan, scan shift, four-state reset, SLVT share, macro spacing) |
| `constraints/` | one SDC per mode (`func.sdc`, `shift.sdc`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, driven by `flow/flow.mk` |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification (`plan.rst`), interface, design review |
| `runs/` | run table, run records and layout pictures |

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's self-checks, the macro-spacing check on a generated layout with one spacing miss (which it must fail), the quantizer and rotator unit benches, `signoff run signoff/ssbs.toml --only lock,design,bench,coverage,mutants`, the flow through global placement, `signoff run --early` on the placed database, and the floorplan check. `make signoff` builds the block to GDS, writes the hand-off views, and runs the full `signoff` run and the project's own checks on the final database (scan shift, layout check, SLVT share, four-state reset, macro spacing). From an empty build folder it takes about 2 h 45 min on 15 cores and runs outside CI. Other targets: `make bench` (all twelve bench runs), `make bench16` (the same runs at 16 lanes on `tests/cases/l16`), `make unit`, `make cases`, `make synth`, `make place`, `make detail_place`, `make scan_stitch`, and the project's own checks `make scan-shift`, `make reset-xcheck`, `make floorplan-check` and `make macro-spacing`.

## Tools

The project needs, on `PATH`: `signoff` (the sign-off command; only its `SIGNOFF PASS` counts as signed off; its drc item M4.S.2 is held open as a `tool:` row with `make macro-spacing` in its place), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3, GNU make, and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME` (default `/opt/orfs/flow`).
