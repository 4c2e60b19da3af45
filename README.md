# Mohaka-SSBS

Mohaka-SSBS is the FR2 SSB beam-sweep synchronizer of an mmWave handset modem, built as an ASAP7 hard macro with a 1.10592 GHz compute clock. It correlates two polarization streams of 8-bit I/Q samples at 15.36 Msps against nine PSS hypotheses in four phase-aligned 32-tap segments, accumulates the metrics of 64 SSBs by 32 lags over repeated sweeps in nine SRAM banks, and keeps the best eight candidates of each receive beam. A 256-bit pass-through bus crosses the block with exactly two register stages.

![Routed release 1.6 block, 318.6 x 161.5 um die: cell outlines, M5 wires and the SRAMs' placement blockages; coefficient SRAM at the south-west corner, nine metric banks along the south edge (flow/picture.py on the final DEF of run release-1.6)](runs/release_1_6.png)

Release 1.6 is release 1.5's layout with ECO rounds that keep the block's 8 ps hold margin at FF at every endpoint (runs/release_1_6.rst). The first ECO round repairs hold to 8 ps and the second to 9 ps, a 1 ps guard against its own route, and while a round legalizes every cell on a clock net stays in place, since clock-tree cells that the legalizer had moved had their clock nets rerouted, which took up to 3.3 ps of hold. `make signoff` from a clean checkout of commit e9e2ca9, which holds this layout's views, with an empty build folder, built every stage and passed every step: SIGNOFF PASS (30 checks passed; frozen, antenna, levels and faults not applicable), and the project's own checks, `make hold-margin` among them. A second build of the same stage inputs is equal to it by digest at all 18 stages. Hold is +8.57 ps at FF, with 3,318 hold-buffer cells, 78,423 placed cells and utilization 52.1%.

| release | commit | record | state |
|---|---|---|---|
| 1.6 | e9e2ca9 (stage inputs and views) | runs/release_1_6.rst | signed off (SIGNOFF PASS in `make signoff` from a clean checkout) |
| 1.5 | 87e63ab (stage inputs), a0e285d (views) | runs/release_1_5.rst | superseded; hold +5.8 ps at FF, below the 8 ps margin; not signed off, since no `make signoff` from a clean checkout of its views commit ran |
| 1.4 | e43ecf3 (stage inputs) | runs/release_1_4.rst | superseded; hold missed by 4.2 ps at FF, not signed off |
| 1.3 | b658873 | runs/release_1_3.rst | superseded; signed off in a working build, missed utilization, hold buffers and placed cells |
| 1.2 | 161c64c | runs/release_1_2.rst | ECO on release 1.1.1, not released |
| 1.1.1 | 5f8dcea | runs/release_1_1_1.rst | superseded; its quantizer and bridge have review items DR-1 and R3-1 |
| 1.1 | 8408f38 | runs/release_1_1.rst | superseded |
| 1.0 | 7e83910 | runs/release_1_0.rst | superseded |

RTL freeze is declared at commit 7c42895. Since then the RTL has changed for review item DR-14 (release 1.0), for the quantizer, bridge and error interrupt of release 1.3, and for the quantizer's single boundary test and the banks' carry-select add of release 1.4. The outline is fixed at a 314.28 x 157.14 um core (582 rows, 2:1) inside a 318.60 x 161.46 um die (51,441.2 um2).

## Targets

Figures from the sign-off of release 1.6 (run release-1.6 in runs/runs.rst: the `signoff` run of `make signoff` from a clean checkout of commit e9e2ca9, in runs/release_1_6.rst) unless the row says otherwise.

| target | specification | measured | run |
|---|---|---|---|
| compute clock at SS, 0.63 V, 100 C | 0.9042 ns, 27 ps setup uncertainty, 5% OCV | setup met with 17.9 ps | release-1.6 |
| hold at FF | 8 ps uncertainty, and a hold margin of 8 ps at every endpoint (Plan, section Hold-buffer budget); flow margins 5 ps (tree, global route), 8 ps (first ECO round) and 9 ps (second) | met with 8.57 ps in func and shift (lane shift `u_correlator.g_lane[14]` to `g_lane[15]`, `tap_bits[115]`); `make hold-margin` passes (+8.57 ps in func, +9.03 ps in shift) | release-1.6 |
| clock tree | designed tree, SRAM clocks about 70 ps early | port registers within 24.0 ps (SS) and 26.5 ps (FF) of the mean clock arrival against 45.2 ps (`make boundary-report`); tree-stage skew 77.1 ps at SS, SRAM lead 63.1 to 78.9 ps at FF | release-1.6; cts stage, equal to release 1.5's |
| configuration clock | 4.069 ns, 120 ps uncertainty | setup and hold met | release-1.6 |
| throughput | 72 segments per sample | 72 (`FIGURE segments_per_sample`, 36 at 16 lanes) | release-1.6 |
| port budgets | 400, 450/410, 360, 1800/1600 ps | signoff sdc, constrained and clocks pass; hold at the ports at least 14.5 ps at FF | release-1.6 |
| modes | func and 10 ns shift | both timed at SS, TT and FF, setup and hold met in each | release-1.6 |
| scan | 16 chains | 16 chains of 688 to 689 flops ordered by clock branch, 2 lockup latches; `make scan-shift` passes on the final database | release-1.6 |
| routing | no overflow, M1 to M7 for signals | 0 overflow at global route (641,903 um), 0 router markers after the detailed route and the two ECO routes; signoff routing passes | release-1.6 |
| RTL against layout | register-by-register comparison | rtl passes with `partial_sum[42]` listed as retimed (903 of 34,880 compare points by random runs, the rest proved); equiv and gatesim pass | release-1.6 |
| DRC and LVS | no class of error beyond a stock block's | drc passes on the draw of its default seed (109 of 544 windows); lvs passes | release-1.6 |
| electrical | Liberty and SDC limits, a buffer at each port | 0 slew or capacitance misses, 0 unbuffered ports | release-1.6 |
| outline | 2:1, 53% utilization at RTL freeze; die area 51,441.0 to 51,441.3 um2 | 314.28 x 157.14 um core, die 51,441.2 um2; utilization 52.1% (`make layout-check`) | release-1.6 |
| hold buffers | at most 3,500 over all rounds (Plan, section Hold-buffer budget) | 3,318 `HB` delay cells in the final block (`make layout-check`): 1,660 added at the tree, 223 at global route, 882 in the first ECO round (6 of them by the hold mend), and in the second 415 by the repair, 131 by the input-port guard and 7 by the mend (`make hold-count`) | release-1.6 |
| placed cells | at most 82,000 after the ECO rounds | 78,423 cells without taps and fillers (`make layout-check`) | release-1.6 |
| SLVT share | at most 35% of cells | 6.6% (5,179 of 78,423) | release-1.6 |
| power | on the workload run | 23.70 mW at TT | release-1.6 |
| static IR drop | 3% per rail | VDD 0.95% (6.63 mV), VSS 1.81% (12.6 mV) | release-1.6 |
| coverage | 90% of lines and branches | 99.3% of lines, 98.8% of branches (`signoff` coverage) | release-1.6 |
| mutants | 85% of 30, 70% of 20 in control logic | 27 of 30 and 18 of 20 caught (one more proved equivalent); five survivors argued equivalent at the ports, not proved (runs/mutants.rst) | release-1.6 |
| repeatable build | two builds of one commit on one machine equal at every stage | the clean checkout's build of e9e2ca9 and a second build of the same stage inputs are equal by digest at all 18 stages (`make digest-compare`); the second build's stages up to the detailed route are release 1.5's clean build, from equal inputs | release-1.6 |
| cells | about 50,000 placed (plan) | 78,423 placed, 71,843 after synthesis | release-1.6 |

Details of each run are in [runs/](runs/runs.rst).

## Open items

- The second ECO round's 1 ps guard is no bound on what its route takes from hold: that route took up to 1.44 ps in release 1.6, and the margin held because the endpoints that came out lowest had started above 9.5 ps. The hold mend times the nets that a round changes from their routes before the round.
- The ECO rounds leave 182 hold-buffer cells below the cap of 3,500; the lane shifts within a lane group, whose check skew is 21 to 23 ps at FF, take most of the 1,435 that the rounds add.
- The second build of the digest comparison reused release 1.5's clean build for the stages up to the detailed route, built from equal inputs, and built only its ECO rounds and final stage in this release.
- DRC on the default draw of windows only (109 of 544) in release 1.6; typical-only SRAM views, so power, IR drop and SRAM-pin timing are estimates; five surviving mutants argued, not proved (runs/mutants.rst); random runs for 903 compare points in the RTL comparison; clock skew above the plan's 60 ps (77.1 ps at SS at the tree stage).

## State of the flow

`make gds` runs the 18 stages from synthesis to the GDS, each in a session of its own that saves a database, and a stage runs again only when the content of its inputs changes. The repair stage puts a buffer at each of the 36 ports that meet logic (the 32 `cfg_rdata` outputs among them). Hold is repaired at FF to 5 ps after the tree and after global route, on estimated wires, and on extracted wires to the block's 8 ps hold margin in the first ECO round and to 9 ps in the second, which keeps a 1 ps guard against its own route; the repair may use the HB delay cells and takes `HB4xp67`. `make hold-margin` holds every endpoint of the final database to 8 ps at FF in `func` and `shift`. The ECO stage repairs the routed design with parasitics extracted from its wires (the nets that the round adds are estimated from wire load models, as the tool reports), legalizes only the new and resized cells, with every cell on a clock net held in place so that no clock net loses its wires, and removes only the wires of the nets that they touch. The repair also times from wire load models each routed net that it changes and restores, which can hide a hold miss, so after it the round reads the routed SPEF again and puts an `HB1xp67` ahead of each endpoint still below the round's margin at FF (the hold mend, `FLW-0312` in the stage log). The ECO route then routes those nets over the wires of every other net. When the router stops there with DRT-1231 (a pin without access point), a second session removes every signal wire and routes the block again. A second ECO round (`eco2`, `eco2_route`) runs the same scripts on the first round's routed and extracted result, and puts input-port hold paths 10 ps above the 8 ps margin (`flow/eco_port_guard.tcl`), since each ECO route reroutes input port nets that its round did not touch and took up to 8.8 ps from their hold paths at FF.

`make views` writes the hand-off views (abstract LEF, SDC, a late and an early timing model at SS and at FF, each from a session of its own, netlist and SPEF) and reads them back. The abstract must have the final die size, each signal pin the side and layer of its port, and an obstruction over the whole die on M1 to M9 and V1 to V8, with V9 and Pad open for the parent's grid. A parent that holds only the block then reads each corner's pair with `read_liberty -max` (late) and `-min` (early), and its latest and earliest arrival at every output must be the late and early arc. `make views-check` compares both models of each corner with the block's own timing on the final database (setup and hold at sample, pass-through, register-port and scan inputs, and clock to output at every output, the late model against the latest arrival and the early model against the earliest) and fails on a difference above 0.1 ps. OpenSTA writes only late clock-to-output arcs, so the early model is a late one whose clock-to-output tables are moved to the earliest arrival. The read-back, the parent sessions and `make views-check` run in OpenROAD. Its database reads the abstract LEF and the final database, and its OpenSTA reads the timing models, with the final SPEF where the block is timed. `views/` holds the committed LEF and models, and the `rebuilt` check of `signoff` compares them with the ones just built. The committed views are those of release 1.6's build, which the release run's `make signoff` built again and compared with them (runs/release_1_6.rst). The SDC, netlist and SPEF are built and handed off, never committed. `make signoff` runs both, the full `signoff` run and the project's own checks.

The SRAMs have no layout in the kit, so the GDS holds them as empty cells, and sign-off checks the own wires against their LEF pins. The deck runs on 109 of the die's 544 windows of 10 um per draw.

Detailed placement, scan stitch and the tree mirror cells in a session of their own (`flow/mirror_cells.tcl`), since `optimize_mirroring` in a session whose threads have created cells gave different flips from run to run. `make stage-digests` and `make digest-compare OTHER=<other build>/ssbs` compare two builds stage by stage (instances, connectivity, wires, guides, supply wires, pins, access points and the stage report), and routing sessions of builds on one machine take turns through a lock file (`ROUTE_LOCK`), since each needs up to 34 GB.

Known weaknesses:
- The ECO route can fall back to a full route, as above.
- The ECO routes reroute input port nets that their round did not touch. The guard covers the largest loss seen, not a bound.
- The hold mend in `flow/eco.tcl` and the input-port guard in `flow/eco_port_guard.tcl` repeat the same buffer-insertion loop.
- The ECO routes also reroute untouched internal nets and clock nets, which takes hold from paths that the rounds left at their margin: in release 1.6 up to 1.75 ps in the first route (of the 37 endpoints that it left below 8 ps) and 1.44 ps in the second (of the 559 that it left below 10 ps, `make hold-loss`). The second round's 1 ps guard is therefore no bound; the margin held there because the worst endpoint after the second route, +8.57 ps, had started at +9.56 ps.
- The global-route and later database files differ in their bytes between runs that agree in every part of the digest (`tool:` item of runs/release_1_1_1.rst).
- Neighbouring lanes within a lane group part below their group buffer but keep 21 to 23 ps of check skew at FF, and lane shifts across group boundaries still need hold buffers (runs/release_1_1.rst).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `ssbs` |
| `tb/` | self-checking testbench and the coefficient SRAM's simulation model |
| `model/` | bit-exact Python model; `gen_cases.py` writes `tests/cases/` |
| `tests/` | generated cases, unit benches, and the project's own checks (floorplan with hold buffers and placed cells, scan shift, four-state reset, SLVT share, hold margin) |
| `constraints/` | one SDC per mode (`func.sdc`, `shift.sdc`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, driven by `flow/flow.mk` |
| `signoff/` | sign-off configuration and locked limits |
| `views/` | the abstract LEF and the late and early SS and FF timing models, written by `make views` |
| `eco/` | release 1.2's ECO on release 1.1.1's routed database (patches, base digest, stage scripts, `eco/eco1.mk` and `eco/ssbs_eco1.toml`), which runs at commit 161c64c, and release 1.3's port-buffer stage (`eco/port_eco.tcl`), which runs at commit 9c4c9d4 as `flow/port_eco.tcl`; outside the build and CI |
| `doc/` | specification (`plan.rst`), interface, design review |
| `runs/` | run table, run records and layout pictures |

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's self-checks, the quantizer and rotator unit benches, `signoff run signoff/ssbs.toml --only lock,design,bench,coverage,mutants`, the flow through global placement, `signoff run --early` on the placed database, the floorplan check, and the stage-digest self-test. `make signoff` builds the block to GDS, writes the hand-off views, and runs the full `signoff` run and the project's own checks on the final database (timing models, scan shift, layout check, SLVT share, four-state reset, hold margin). From an empty build folder the stages of release 1.6 took 3 h 1 min on the 15-core machine (synthesis to GDS) and the whole `make signoff` 3 h 53 min, with the detailed route and the tree at eight threads and the ECO routes at twelve, and another build's sign-off run beside the first stages. It runs outside CI. Other targets: `make bench` (all twelve bench runs), `make bench16` (the same runs at 16 lanes on `tests/cases/l16`), `make unit`, `make cases`, `make synth`, `make place`, `make detail_place`, `make scan_stitch`, the project's own checks `make scan-shift`, `make reset-xcheck`, `make hold-margin` (every endpoint of the final database at 8 ps or more of hold at FF in `func` and `shift`; `MARGIN_DB` and `MARGIN_SPEF` name another database) and `make floorplan-check`, `make eco-wires` (signal nets that the ECO route kept, rerouted or added, against the ECO stage's starting database) `make drc-draws` (four more seeds of the DRC deck side by side, and the windows that they and the main run covered together), `make views-check`, `make pin-table` (the pin tables of the integration notes, from the abstract), `make boundary-report` (clock latencies, port-register skew and port slack at SS and FF on the final database), `make unit-cells` (cells by unit after synthesis), `make region-density` (cell density of each floorplan region after global route) `make hold-trace` (the hold buffers of the tree round, and of the first ECO round where its database exists, traced to the pins they serve and timed at FF without them) `make power-shares` (a sign-off run's `power/instances.tsv` summed by hold buffers, clock tree, SRAMs, registers and other cells), `make hold-loss` (what an ECO round's route took from hold, `LOSS_ROUND=eco2` or `eco`), `make hold-count` (the HB delay cells of each stage's database and those that each stage added), and `make stage-digests` with `make digest-compare OTHER=<other build>/ssbs` (two builds compared stage by stage). `make ci` also runs `tests/digest_selftest.sh` on the placed database.

Release 1.2's ECO targets (`eco/eco1.mk`, with `make eco1-src` to `make eco1-drc-draws`) are not included by the Makefile. They apply `eco/rtl.patch` and `eco/bench.patch` to a copy of the RTL, which already holds both changes since release 1.3, so they run at commit 161c64c.

## Tools

The project needs, on `PATH`: `signoff` (the sign-off command; only its `SIGNOFF PASS` counts as signed off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3, GNU make, and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME` (default `/opt/orfs/flow`).
