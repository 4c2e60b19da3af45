# Mohaka-SSBS

Mohaka-SSBS is the FR2 SSB beam-sweep synchronizer of an mmWave handset modem, built as an ASAP7 hard macro with a 1.10592 GHz compute clock. It correlates two polarization streams of 8-bit I/Q samples at 15.36 Msps against nine PSS hypotheses in four phase-aligned 32-tap segments, accumulates the metrics of 64 SSBs by 32 lags over repeated sweeps in nine SRAM banks, and keeps the best eight candidates of each receive beam. A 256-bit pass-through bus crosses the block with exactly two register stages.

![Routed release 1.3 block, 318.6 x 161.5 um die: cell outlines, M5 wires and the SRAMs' placement blockages; coefficient SRAM at the south-west corner, nine metric banks along the south edge (flow/picture.py on the final DEF of run release-1.3)](runs/release_1_3.png)

Release 1.3 is the block as it stands: an exact phase quantizer, register-bridge decisions formed from registers only, and the error interrupt, laid out again at the frozen outline (section Release 1.3, runs/release_1_3.rst). `signoff run signoff/ssbs.toml --record` on the final database of this checkout's build ended SIGNOFF PASS (29 passed; not applicable: frozen, antenna, levels, faults and record, whose rows it wrote). The project's own checks pass but one: `make layout-check` fails on utilization, 53.4% of the frozen core against 53%. It is not a release run, since the build ran once in this checkout and not in a clean clone.

Release 1.1.1 (commit 5f8dcea, runs/release_1_1_1.rst) was the previous signed-off release, with a clean release run. Its quantizer follows the rotator-constant rule that release 1.3 replaces, and its bridge has the reset decision fault of review item R3-1. Release 1.2 was an ECO on it and was not released. Releases 1.1 (commit 8408f38) and 1.0 (commit 7e83910) are superseded.

RTL freeze is declared at commit 7c42895. Since then the RTL has changed for review item DR-14 (release 1.0) and for the three changes of release 1.3. The outline is fixed at a 314.28 x 157.14 um core (582 rows, 2:1) inside a 318.60 x 161.46 um die (51,441.2 um2).

## Targets

Figures from the sign-off of release 1.3 (`signoff run signoff/ssbs.toml --record` on the final database of this checkout's build, run "release-1.3" in runs/runs.rst) unless the row says otherwise.

| target | specification | measured | run |
|---|---|---|---|
| compute clock at SS, 0.63 V, 100 C | 0.9042 ns, 27 ps setup uncertainty, 5% OCV | setup met with 18.0 ps (`seg_q[12]` to the differential product's `qi_high[24]`) | release-1.3 |
| hold at FF | 8 ps uncertainty; flow margins 5 ps (tree, global route) and 8 ps (ECO rounds) | met with 7.1 ps in func and shift (scan link into the bridge's `port_req`); the ECO rounds' 8 ps margin is not held by 0.9 ps | release-1.3 |
| clock tree | designed tree, SRAM clocks about 70 ps early | port-register skew at most 26.1 ps against 45.2 ps; clock-pin slew 34.5 ps at TT against 60 ps; tree-stage skew 72.2 ps at SS, SRAM lead 70.8 to 73.3 ps at FF | release-1.3; cts stage |
| configuration clock | 4.069 ns, 120 ps uncertainty | setup and hold met | release-1.3 |
| throughput | 72 segments per sample | 72 (`FIGURE segments_per_sample`, 36 at 16 lanes) | release-1.3 |
| port budgets | 400, 450/410, 360, 1800/1600 ps | signoff sdc, constrained and clocks pass | release-1.3 |
| modes | func and 10 ns shift | both timed at SS, TT and FF, setup and hold met in each | release-1.3 |
| scan | 16 chains | 16 chains of 693 to 694 flops ordered by clock branch, 2 lockup latches; `make scan-shift` passes on the final database | release-1.3 |
| routing | no overflow, M1 to M7 for signals | 0 overflow at global route, 0 router markers after the detailed route and the three ECO routes; signoff routing passes | release-1.3 |
| RTL against layout | register-by-register comparison | rtl passes (927 of 11,121 registers' next states by random runs, the rest proved); equiv and gatesim pass | release-1.3 |
| DRC and LVS | no class of error beyond a stock block's | drc passes on the draw of its default seed; lvs passes | release-1.3 |
| electrical | Liberty and SDC limits, a buffer at each port | 0 slew or capacitance misses, 0 unbuffered ports (32 `cfg_rdata` port buffers added by the port-buffer stage) | release-1.3 |
| outline | 2:1, 53% utilization at RTL freeze; die area 51,441.0 to 51,441.3 um2 | 314.28 x 157.14 um core, die 51,441.2 um2 (goal met); **utilization 53.4%, above 53%**: the outline is frozen and the exact quantizer added 4.6% of cell area (`make layout-check` fails on this item alone) | release-1.3 |
| SLVT share | at most 35% of cells | 6.9% (5,974 of 87,078) | release-1.3 |
| power | on the workload run | 24.42 mW at TT | release-1.3 |
| static IR drop | 3% per rail | VDD 0.87% (6.11 mV), VSS 1.93% (13.5 mV) | release-1.3 |
| coverage | 90% of lines and branches | 99.3% of lines, 98.8% of branches (`signoff` coverage) | release-1.3 |
| mutants | 85% of 30, 70% of 20 in control logic | 27 of 30 and 19 of 20 caught; four survivors argued equivalent at the ports, not proved (runs/mutants.rst) | release-1.3 |
| repeatable build | two builds of one commit on one machine equal at every stage | shown for release 1.1.1's scripts (runs/release_1_1_1.rst); release 1.3 was built once | - |
| hold buffers (release 1.1) | at most 3,500 over all rounds | **missed**: 4,549 (2,690 tree, 247 global route, 1,387 and 27 in the ECO rounds, 198 in the input-port guard), against 3,516 in release 1.1.1 | release-1.3 |
| placed cells (release 1.1) | at most 82,000 after the ECO rounds | **missed**: 87,078 | release-1.3 |
| cells | about 50,000 placed (plan) | 87,078 placed, 78,631 after synthesis | release-1.3 |

Details of each run are in [runs/](runs/runs.rst).

## Release 1.0

Signed off: every check of `signoff` in `func` and `shift` at SS, TT and FF, with lock, goals (throughput and die area), record and the committed views judged, and the project's own checks (scan shift through all 16 chains, four-state reset, layout check, SLVT share, timing-model comparison). `make signoff` took 3 h 7 min from an empty build folder on the 15-core machine, with the tree and global route at eight threads and the detailed routes at twelve.

Open or not run:
- DRC has run on 270 of the die's 544 windows over five draws. The other 274 windows have not been checked.
- The ECO route falls back to a full route after DRT-1231 on a kept wire (runs/eco_incremental.rst).
- The SRAM views are typical only, so power, IR drop and timing at the SRAM pins are estimates.
- The register-by-register comparison with the RTL rests on random runs for 924 of 34,427 points.
- Four surviving mutants are argued equivalent at the ports and not proved (runs/mutants.rst).
- The tree change that would remove about half of the hold buffers has not been built (runs/hold_buffers.rst).

## Release 1.1

Signed off as release 1.0 was, with the same outline, pins, macros, RTL and constraints, and every margin kept (hold 5 ps after the tree and global route, 8 ps in the ECO rounds; 27 and 8 ps uncertainty on `clk`, 120 ps on `cfg_clk`, 5% OCV). What changed since 1.0 (runs/release_1_1.rst):

- Clock tree (`flow/cts.tcl`): the 128 lane gates hang on four group buffers in the folded lane order, fed from one lane trunk on `clk_center`. The 32 lane shift gates take no pad of their own, and the other branches are settled to the target in rounds that legalize and move a branch one way only. Tree-stage hold buffers fell from 4,810 to 2,494, register pairs from 2,772 to 484.
- Scan stitch: each chain is ordered by clock branch, so 10,302 of 10,841 links share a clock gate clone or a free-register buffer, against 7,130 (runs/scan_order.rst).
- ECO: the round reads the SPEF before the constraints, so port budgets refer to the register nearest the extracted mean clock, as in sign-off. A second round after the first ECO route repairs what that route moved and guards input-port hold paths by 10 ps, since each ECO route reroutes input port nets that its round did not touch.
- Views: a late and an early timing model for each corner, and an abstract obstructed on M1 to M9 and V1 to V8 over the whole die with V9 and Pad open. The integration notes give the new insertion delays, port margins and power; the boundary figures that moved are listed in the record.
- New targets: `make hold-trace` and `make power-shares`.

Open or not run:
- The hold-buffer cap is missed by 24 (3,524 against 3,500); the input-port guard's 206 buffers are what the cap does not hold.
- Neighbouring lanes within a group have 21 to 23 ps of check skew at FF, not the 8 ps of the model; register groups other than the lanes were not given shared branches.
- Release 1.0's hold-buffer power share was not measured; its databases are not on this machine.
- Sign-off's clock skew over all corners is 75.8 ps, against 58.7 ps in release 1.0 and the plan's 60 ps (Plan, section Clock tree). The tree stage's own figure at SS is 54.9 ps. Its cause was not traced.
- DRC has run on 218 of the die's 544 windows over three draws of the release 1.1 GDS. The other 326 windows have not been checked.
- The SRAM views are typical only, so power, IR drop and timing at the SRAM pins are estimates.
- The register-by-register comparison with the RTL rests on random runs for 919 of 34,427 points.
- Four surviving mutants are argued equivalent at the ports and not proved (runs/mutants.rst).

## Release 1.1.1

Same function, outline, pins, macros, RTL, constraints and margins as release 1.1. What changed (runs/release_1_1_1.rst):

- Mirroring (`flow/mirror_cells.tcl`, `flow/mirror.tcl`): the detailed-placement, scan-stitch and tree stages write their database and mirror it in a one-thread session that only reads it, then apply the orientations found there. In the tree stage, `optimize_mirroring` had flipped three of 23,000 cells differently in two runs from one byte-equal database, and a flip that stays moves pins, so global route and everything after could differ. Two runs of the new tree stage gave byte-equal databases.
- Stage digests (`make stage-digests`, `make digest-compare OTHER=...`, `flow/stage_digest.py`, `flow/digest_compare.py`): each stage's instances, connectivity, wires, guides, supply wires, pins and access points, and its report, compared between two builds that ran the stage from the same input hashes. `tests/digest_selftest.sh` shows the comparison failing on a database with one flip-flop moved by a site, and `make ci` runs it.
- Routing sessions of builds on one machine take turns through a lock file (`ROUTE_LOCK`), since each needs up to 30 GB.
- `make hold-loss` traces what an ECO round's route took from hold at the endpoints below the round's margin, one FF session a side.
- Views (`flow/views.tcl`): the timing groups of each pin are sorted by their text, since `write_timing_model` wrote the `clk` and `cfg_clk` arcs of `rst_n` and `scan_en` in another order in the release run of 883c6ff than in the candidate build.

The build now equals the clean rebuild of release 1.1's stage inputs that the release failed on, figure for figure (global route 658,756 um, setup -6.8 ps, 218 hold buffers; detailed route +20.1 ps; ECO rounds 587, 6 and 211 hold buffers; sign-off setup +5.0 ps, hold +6.6 ps), which suggests that the rebuild's tree flipped the cells as the new session does (its databases are not on this machine). So against release 1.1 the setup slack fell from 14.2 to 5.0 ps and the hold slack from 8.0 to 6.6 ps, and the committed timing models are new; the abstract is unchanged.

Open or not run:
- The ECO rounds' 8 ps hold margin is not held at sign-off: 6.6 ps on the scan link from lane 10 to lane 7, which the second round had at +9.5 ps and its route took 2.9 ps from by rerouting the link and three clock nets that the round did not touch (runs/release_1_1_1.rst, section Hold margin). Not fixed in this release.
- The hold-buffer cap is missed by 16 (3,516 against 3,500).
- The global-route and later database files differ in their bytes between runs that agree in every part of the digest; the command that orders those objects differently was not found (listed with a `tool:` reason in runs/release_1_1_1.rst).
- Release 1.1's open items stand: lane check skew, clock skew above the plan's 60 ps (78.0 ps), DRC windows (109 of 544 in this release's run), typical-only SRAM views, random runs for 916 registers in the RTL comparison, four mutants argued equivalent.

## Release 1.2 (not released)

Release 1.2 made the error interrupt as an ECO on release 1.1.1's routed database: 24 cells added and 55 nets routed over the kept wires of all others, signed off with `signoff run eco/ssbs_eco1.toml --record` in a working build (SIGNOFF PASS, runs/release_1_2.rst), without a release run. Release 1.3 lays the block out again with the interrupt in its RTL, so the ECO is superseded. Its patches and scripts stay in `eco/`, outside the build and CI, and run at commit 161c64c.

## Release 1.3

A new implementation at the frozen outline, pins, macro placement, constraints, limits and stage scripts (with one port-buffer stage pair added after the ECO rounds), from RTL with three changes (runs/release_1_3.rst):

- The phase quantizer takes the exact nearest multiple of 22.5 degrees, as the requirements state, where the previous rule, the rotator-constant projection, put its boundaries up to 0.0196 degrees off (Plan, section Phase quantizer; review item DR-1). It takes one more pipeline stage, so `DONE_LATENCY` is 98.
- The register bridge forms `take` and `give_ack` from registers only, so no reset synchronizer output reaches a register that it does not reset (Plan, section Clocks, resets and modes; review item R3-1).
- The error interrupt of release 1.2 is part of the RTL (Interface, section Error interrupt).

New tests: the case `quant_nearest` and the quantizer unit testbench's boundary pairs (both fail on the previous quantizer), `rst_sweep` and the bridge's simulation-only assertion that `take` and `give_ack` change only at `cfg_clk` edges (which stops `rst_cfg` and `rst_sweep` on the previous bridge), and readbacks around each bank's write cycle in `collide`.

Sign-off: `signoff run signoff/ssbs.toml --record` on the final database of this checkout's build ended SIGNOFF PASS (29 passed; not applicable: frozen, antenna, levels, faults and record, whose rows it wrote). The project's own checks pass but one: `make layout-check` fails on utilization, 53.4% of the frozen core against 53%. It is not a release run, since the build ran once in this checkout and not in a clean clone. Setup +18.0 ps at SS, hold +7.1 ps at FF, power 24.42 mW at TT against 23.91 mW in release 1.1.1; scan shift, four-state reset, views-check and SLVT share pass.

Open or not run:
- Utilization 53.4% against 53% (`make layout-check` fails on it): the outline is frozen and the exact quantizer adds 4.6% of cell area.
- Hold buffers 4,549 against the cap of 3,500; the first ECO round took 1,387 (587 in release 1.1.1), not traced. Placed cells 87,078 against release 1.1's cap of 82,000.
- The ECO rounds' 8 ps hold margin is held to 7.1 ps at sign-off.
- No release run in a clean clone, and no second build to compare by digest.
- DRC on the default draw of windows only; typical-only SRAM views; four surviving mutants argued, not proved; random runs for 927 registers in the RTL comparison; clock skew above the plan's 60 ps as in earlier releases (72.2 ps at SS at the tree stage).

## State of the flow

`make gds` runs every stage from synthesis to the GDS. The ECO stage repairs the routed design with parasitics extracted from its wires (the nets that the round adds are estimated from wire load models, as the tool reports), legalizes only the new and resized cells, and removes only the wires of the nets that they touch. The ECO route then routes those nets over the wires of every other net. When the router stops there with DRT-1231 (a pin without access point), a second session removes every signal wire and routes the block again. In the fifth and sixth passes the route over the kept wires stopped that way on the same scan input, so the sixth pass's ECO route was a full route (runs/eco_incremental.rst). In the release 1.1 build both ECO routes ran over the kept wires. A second ECO round (`eco2`, `eco2_route`) runs the same scripts on the first round's routed and extracted result, and adds a 10 ps guard on input-port hold paths (`flow/eco_port_guard.tcl`), since each ECO route reroutes input port nets that its round did not touch and took up to 8.8 ps from their hold paths at FF. A last stage pair (`port_eco`, `port_eco_route`) puts a buffer at each `cfg_rdata` port, whose read-data AND gate would otherwise meet the port, and routes the 64 nets that they touch over the kept wires; the repair stage buffers only the four ports that met logic before release 1.3.

`make views` writes the hand-off views (abstract LEF, SDC, a late and an early timing model at SS and at FF, each from a session of its own, netlist and SPEF) and reads them back. The abstract must have the final die size, each signal pin the side and layer of its port, and an obstruction over the whole die on M1 to M9 and V1 to V8, with V9 and Pad open for the parent's grid. A parent that holds only the block then reads each corner's pair with `read_liberty -max` (late) and `-min` (early), and its latest and earliest arrival at every output must be the late and early arc. `make views-check` compares both models of each corner with the block's own timing on the final database (setup and hold at sample, pass-through, register-port and scan inputs, and clock to output at every output, the late model against the latest arrival and the early model against the earliest) and fails on a difference above 0.1 ps. OpenSTA writes only late clock-to-output arcs, so the early model is a late one whose clock-to-output tables are moved to the earliest arrival. The read-back, the parent sessions and `make views-check` run in OpenROAD. Its database reads the abstract LEF and the final database, and its OpenSTA reads the timing models, with the final SPEF where the block is timed. `views/` holds the committed LEF and models, and the `rebuilt` check of `signoff` compares them with the ones just built. The committed views are those of release 1.3's build, with each pin's timing groups sorted (runs/release_1_3.rst). They were written from one build only, so their repeatability rests on release 1.1.1's two-build comparison of the same scripts. The SDC, netlist and SPEF are built and handed off, never committed. `make signoff` runs both, the full `signoff` run and the project's own checks.

The SRAMs have no layout in the kit, so the GDS holds them as empty cells, and sign-off checks the own wires against their LEF pins. The deck runs on 109 of the die's 544 windows of 10 um per draw.

Detailed placement, scan stitch and the tree mirror cells in a session of their own (`flow/mirror_cells.tcl`), since `optimize_mirroring` in a session whose threads have created cells gave different flips from run to run.

Known weaknesses:
- The ECO route can fall back to a full route, as above.
- The ECO routes reroute input port nets that their round did not touch. The guard covers the largest loss seen, not a bound, and costs 206 hold buffers.
- The ECO routes also reroute untouched internal nets and clock nets: in release 1.1.1 the second route took 2.9 ps of hold from a lane-to-lane scan link, below the rounds' 8 ps margin.
- Neighbouring lanes within a lane group part below their group buffer but keep 21 to 23 ps of check skew at FF, and lane shifts across group boundaries still need hold buffers (runs/release_1_1.rst).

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
| `views/` | the abstract LEF and the late and early SS and FF timing models, written by `make views` |
| `eco/` | release 1.2's ECO on release 1.1.1's routed database (patches, base digest, stage scripts, `eco/eco1.mk` and `eco/ssbs_eco1.toml`); outside the build and CI, and run at commit 161c64c |
| `doc/` | specification (`plan.rst`), interface, design review |
| `runs/` | run table, run records and layout pictures |

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's self-checks, the quantizer and rotator unit benches, `signoff run signoff/ssbs.toml --only lock,design,bench,coverage,mutants`, the flow through global placement, `signoff run --early` on the placed database, the floorplan check, and the stage-digest self-test. `make signoff` builds the block to GDS, writes the hand-off views, and runs the full `signoff` run and the project's own checks on the final database (timing models, scan shift, layout check, SLVT share, four-state reset). From an empty build folder it took 2 h 33 min on the 15-core machine of the sixth pass, with the tree and global route at eight threads and the detailed routes at twelve, and runs outside CI; the release 1.1 build's stages took about 2 h 10 min (tree 689 s, detailed route 1,664 s, ECO routes 1,216 and 1,198 s) before the sign-off run. Other targets: `make bench` (all twelve bench runs), `make bench16` (the same runs at 16 lanes on `tests/cases/l16`), `make unit`, `make cases`, `make synth`, `make place`, `make detail_place`, `make scan_stitch`, the project's own checks `make scan-shift`, `make reset-xcheck`, and `make floorplan-check`, `make eco-wires` (signal nets that the ECO route kept, rerouted or added, against the ECO stage's starting database) `make drc-draws` (four more seeds of the DRC deck side by side, and the windows that they and the main run covered together), `make views-check`, `make pin-table` (the pin tables of the integration notes, from the abstract), `make boundary-report` (clock latencies, port-register skew and port slack at SS and FF on the final database), `make unit-cells` (cells by unit after synthesis), `make region-density` (cell density of each floorplan region after global route) `make hold-trace` (the hold buffers of the tree round, and of the first ECO round where its database exists, traced to the pins they serve and timed at FF without them) `make power-shares` (a sign-off run's `power/instances.tsv` summed by hold buffers, clock tree, SRAMs, registers and other cells), `make hold-loss` (what an ECO round's route took from hold, `LOSS_ROUND=eco2` or `eco`), and `make stage-digests` with `make digest-compare OTHER=<other build>/ssbs` (two builds compared stage by stage). `make ci` also runs `tests/digest_selftest.sh` on the placed database.

Release 1.2's ECO targets (`eco/eco1.mk`, with `make eco1-src` to `make eco1-drc-draws`) are not included by the Makefile. They apply `eco/rtl.patch` and `eco/bench.patch` to a copy of the RTL, which already holds both changes since release 1.3, so they run at commit 161c64c.

## Tools

The project needs, on `PATH`: `signoff` (the sign-off command; only its `SIGNOFF PASS` counts as signed off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3, GNU make, and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME` (default `/opt/orfs/flow`).
