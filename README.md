# Mohaka-SSBS

Mohaka-SSBS is the FR2 SSB beam-sweep synchronizer of an mmWave handset modem, built as an ASAP7 hard macro with a 1.10592 GHz compute clock. It correlates two polarization streams of 8-bit I/Q samples at 15.36 Msps against nine PSS hypotheses in four phase-aligned 32-tap segments, accumulates the metrics of 64 SSBs by 32 lags over repeated sweeps in nine SRAM banks, and keeps the best eight candidates of each receive beam. A 256-bit pass-through bus crosses the block with exactly two register stages.

![Placed and scan-stitched block, 314 x 157 um: coefficient SRAM at the south-west corner, nine metric banks in the south field](runs/place.png)

The block is **not signed off**. The first full pass reached detailed routing with no router violation and stopped at filler placement, so there is no final database, GDS or full `signoff` run yet. Figures marked as placement figures use ideal clocks and estimated wires, and global-route figures use the router's wire estimates.

RTL freeze is declared at commit 7c42895, the last commit that changed `rtl/`. From then on an RTL change needs a reason from a report, a review or a failing test. The outline is fixed at a 311.58 x 155.79 um core (577 rows, 2:1) inside a 315.90 x 160.11 um die (50,578.7 um2).

## Targets

| target | specification | measured | run, commit |
|---|---|---|---|
| compute clock at SS, 0.63 V, 100 C | 0.9042 ns, 27 ps setup uncertainty, 5% OCV | -139.5 ps at global route, on the pass-through's first-stage gate enable; next worst -5.6 ps | grt-1, d91a2ad |
| hold at FF | 8 ps uncertainty | 0.0 ps at global route, 4,196 hold buffers from the tree stage | grt-1, cts-1, d91a2ad |
| clock tree | designed tree, SRAM clocks about 70 ps early | skew 42.6 ps at SS and 54.9 ps at FF, port-register offset 20.4 / 33.3 ps, SRAM lead 66.8 to 82.9 ps at FF | cts-1, d91a2ad |
| configuration clock | 4.069 ns, 120 ps uncertainty | setup met at global route with 1,583 ps | grt-1, d91a2ad |
| throughput | 72 segments per sample | 72 (`FIGURE segments_per_sample`, 36 at 16 lanes) | bench run workload, 8956217 |
| port budgets | 400, 450/410, 360, 1800/1600 ps | constrained; signoff `--early` passes sdc on the fixed outline | placed, c518bc1 |
| modes | func and 10 ns shift | both SDCs written; shift timed only by signoff `--early` | placed, c518bc1 |
| scan | 16 chains | 16 chains of 678 to 679 flops, 2 lockup latches; scan shift simulation passes on the stitched database | place-3 stitched, 8956217 |
| routing | no overflow, M1 to M7 for signals | 0 overflow at global route, 0 markers after detailed route | grt-1, route-1, d91a2ad |
| outline | 2:1, 53% utilization at RTL freeze | fixed at 311.58 x 155.79 um core; the routed area of the first pass (25,684 um2) is 52.9% of it | grt-1, c518bc1 |
| SLVT share | at most 35% of cells | 7.6% at global route | grt-1, d91a2ad |
| static IR drop | 3% per rail | not measured | |
| coverage | 90% of lines and branches | 99.2% of lines, 98.7% of branches (`signoff` coverage) | full sign-off run, ca13ea2 |
| cells | about 50,000 placed (plan) | 81,966 at global route, 74,425 after synthesis | grt-1, d91a2ad |

Details of each run are in [runs/](runs/runs.rst).

## State of the flow

`make final` runs every stage from synthesis to the final database, and `make gds` streams it. The first full pass (runs/full_pass1.rst) ran through detailed routing, which finished with no violation, and stopped in filler placement because only the LVT fillers were listed. That is fixed but not yet rerun, so the final, ECO and GDS stages have not run end to end, there is no hand-off view, and every layout, timing and deck check of `signoff` stands open in `signoff/pending`.

The clock-tree script now clones each clock gate whose registers spread over more than 80 um. With it, and on the fixed outline, the clock-tree stage (cts-2, c518bc1) gives -13.5 ps setup at SS, against -130.4 ps on the first pass, and -5.7 ps hold at FF before the later repairs. It has not yet been run through routing.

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

It runs the model's self-checks, the quantizer and rotator unit benches, `signoff run signoff/ssbs.toml --only lock,design,bench,coverage,mutants`, the flow through global placement, `signoff run --early` on the placed database, and the floorplan check. `make signoff` builds the block to GDS and runs the full `signoff` run and the project's own checks on the final database (scan shift, floorplan and layout check, SLVT share, four-state reset). It takes hours and runs outside CI. Other targets: `make bench` (all twelve bench runs), `make bench16` (the same runs at 16 lanes on `tests/cases/l16`), `make unit`, `make cases`, `make synth`, `make place`, `make detail_place`, `make scan_stitch`, and the project's own checks `make scan-shift`, `make reset-xcheck` and `make floorplan-check`.

## Tools

The project needs, on `PATH`: `signoff` (the sign-off command; only its `SIGNOFF PASS` counts as signed off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3, GNU make, and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME` (default `/opt/orfs/flow`).
