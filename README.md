# Mohaka-SSBS

Mohaka-SSBS is the FR2 SSB beam-sweep synchronizer of an mmWave handset modem, built as an ASAP7 hard macro with a 1.10592 GHz compute clock. It correlates two polarization streams of 8-bit I/Q samples at 15.36 Msps against nine PSS hypotheses in four phase-aligned 32-tap segments, accumulates the metrics of 64 SSBs by 32 lags over repeated sweeps in nine SRAM banks, and keeps the best eight candidates of each receive beam. A 256-bit pass-through bus crosses the block with exactly two register stages.

![Routed release 1.1.1 block, 318.6 x 161.5 um die: cell outlines, M5 wires and the SRAMs' placement blockages; coefficient SRAM at the south-west corner, nine metric banks along the south edge (flow/picture.py on the candidate build's final DEF)](runs/release_1_1_1.png)

Release 1.1.1 (commit 5f8dcea) is the signed-off release, and makes the build repeat (runs/release_1_1_1.rst). Its release run is a clean clone of 5f8dcea with an empty build folder, under `env -i` with an empty HOME and the locked limits beside it: `make signoff` ran once (2 h 40 min, every step passed, SIGNOFF PASS) and `signoff run signoff/ssbs.toml --release` on its database ended SIGNOFF PASS. Its 18 stages equal, by digest, those of the release run of 883c6ff and of the candidate build, its DEF and netlist are byte-equal to those of 883c6ff's run, and `strmcmp` finds the two GDS files equal. Release 1.1 (commit 8408f38, runs/release_1_1.rst) is superseded: a clean rebuild of its stage inputs left its build at global route and failed `rebuilt` on all four timing models, because the detailed placer's mirroring flipped a few different cells from run to run in the tree stage, so its published database and views cannot be built again from its commit. Release 1.0 is commit 7e83910 (runs/release_1_0.rst) and stays buildable from it.

Release 1.2 (an error interrupt, made as an ECO on release 1.1.1's routed database) is in progress and not released: its ECO has been built and signed off in a working build, but its release run has not been run. Section Release 1.2 says what stands.

RTL freeze is declared at commit 7c42895, the last commit that changed `rtl/` before the freeze. One change has been made since: the register bridge's compute half now stays in reset until the compute reset's release in `cfg_clk` has been seen in `clk`, because the `rst_short` bench test showed a held write performed twice after a short `rst_n` pulse (review item DR-14). Releases 1.1 and 1.1.1 change no RTL and no constraint. The outline is fixed at a 314.28 x 157.14 um core (582 rows, 2:1) inside a 318.60 x 161.46 um die (51,441.2 um2), which holds the routed cells, taps and macros at 52.2%.

## Targets

Figures from the release 1.1.1 sign-off (the sign-off run of `make signoff` in the release run of 5f8dcea, "1.1.1 release run" below; the release runs of 883c6ff and the candidate build gave the same figures) unless the row says otherwise.

| target | specification | measured | run |
|---|---|---|---|
| compute clock at SS, 0.63 V, 100 C | 0.9042 ns, 27 ps setup uncertainty, 5% OCV | setup met with 5.0 ps (bank 7 `old_metric[1]` to the SRAM's `wd_in[117]`) | 1.1.1 release run |
| hold at FF | 8 ps uncertainty; flow margins 5 ps (tree, global route) and 8 ps (ECO rounds) | met with 6.6 ps in func and shift (scan link from lane 10 to lane 7); the ECO rounds' 8 ps margin is not held by 1.4 ps, since the second ECO route took 2.9 ps from that path (runs/release_1_1_1.rst) | 1.1.1 release run |
| clock tree | designed tree, SRAM clocks about 70 ps early | skew 78.0 ps; port-register skew at most 25.6 ps against 45.2 ps; clock-pin slew 44.7 ps at TT against 60 ps; SRAM lead 67.6 to 77.5 ps at FF after the tree | 883c6ff release run; cts stage |
| configuration clock | 4.069 ns, 120 ps uncertainty | setup and hold met | 1.1.1 release run |
| throughput | 72 segments per sample | 72 (`FIGURE segments_per_sample`, 36 at 16 lanes) | 1.1.1 release run |
| port budgets | 400, 450/410, 360, 1800/1600 ps | signoff sdc, constrained and clocks pass | 1.1.1 release run |
| modes | func and 10 ns shift | both timed at SS, TT and FF, setup and hold met in each | 1.1.1 release run |
| scan | 16 chains | 16 chains of 678 to 679 flops ordered by clock branch, 2 lockup latches; scan shift simulation passes on the final database (`make scan-shift` in the release run) | 1.1.1 release run |
| routing | no overflow, M1 to M7 for signals | 0 overflow at global route, 0 router markers after the detailed route and both ECO routes; signoff routing passes | 1.1.1 release run |
| RTL against layout | register-by-register comparison | rtl passes (916 of 10,884 registers' next states by random runs, the rest proved); equiv and gatesim pass | 1.1.1 release run |
| DRC and LVS | no class of error beyond a stock block's | drc passes on 109 of 544 windows; lvs passes | 1.1.1 release run |
| electrical | Liberty and SDC limits, a buffer at each port | 0 slew or capacitance misses, 0 unbuffered ports | 1.1.1 release run |
| outline | 2:1, 53% utilization at RTL freeze; die area 51,441.0 to 51,441.3 um2 | 314.28 x 157.14 um core; 52.2% utilization; die 51,441.2 um2 (goal met) | 1.1.1 release run |
| SLVT share | at most 35% of cells | 7.1% (5,788 of 81,523) | 1.1.1 release run |
| power | on the workload run | 23.91 mW at TT (9.35 mW in the SRAMs, 5.35 mW in the clock network, 0.28 mW in the hold buffers) | 1.1.1 release run |
| static IR drop | 3% per rail | VDD 0.90% (6.26 mV), VSS 1.87% (13.1 mV) | 1.1.1 release run |
| coverage | 90% of lines and branches | 99.2% of lines, 98.7% of branches (`signoff` coverage) | 1.1.1 release run |
| repeatable build | two builds of one commit on one machine equal at every stage | equal at all 18 stages between the release runs of 5f8dcea and 883c6ff and the candidate build (and to global route with a fourth build); DEF, netlist and views byte-equal, GDS equal by `strmcmp`; the database files differ in their bytes from global route on (`tool:` item in the record) | runs/release_1_1_1.rst |
| hold buffers (release 1.1) | at most 3,500 over all rounds | **missed**: 3,516 (2,494 tree, 218 global route, 587 and 6 in the ECO rounds, 211 in the input-port guard), against 3,524 in release 1.1 and 7,067 in release 1.0 | 1.1.1 release run |
| placed cells (release 1.1) | at most 82,000 after the ECO rounds | 81,523 | 1.1.1 release run |
| cells | about 50,000 placed (plan) | 81,523 placed after the ECO rounds, 75,159 after synthesis | 1.1.1 release run |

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

## Release 1.2 (in progress)

Release 1.2 adds an error interrupt (Interface, section Error interrupt) as an ECO on release 1.1.1's routed database: `IRQ_STATUS` bit 1 `ERROR` is set by every overrun, early strobe and window strobe, `IRQ_ENABLE` bit 1 lets it raise `irq`, and nothing else changes. The frozen design keeps its RTL, constraints, testbench and stage scripts; the change is in `eco/` (runs/release_1_2.rst).

What stands, from `make signoff` in this checkout at commit 8b602d9 on an empty build folder (run "eco1-2" in runs/runs.rst):

- The frozen design rebuilt and signed off (SIGNOFF PASS), and `make eco1-base-check` found all 18 stages equal by digest to release 1.1.1's release build, which ran on an earlier machine of the same kind.
- The patch adds 24 cells (two scan flops on the free-running leaf of `done`, 21 gates, one hold cell) and removes, resizes or moves no base cell. The route routed the 55 touched nets over the kept wires of 83,259 others with 0 markers, and `make eco1-wires` found no untouched net rerouted.
- New paths hold at least 13.7 ps at FF after extraction, so the second round changed nothing; the whole design keeps setup +5.0 ps at SS and hold +6.6 ps at FF.
- `signoff run signoff/ssbs_eco1.toml` passed every check but `record`, which had no rows; `signoff run signoff/ssbs_eco1.toml --record` on the same database then wrote them and ended SIGNOFF PASS (30 passed; frozen, equiv, rtl, gatesim, lvs, routing and goals among them: 24 cells added, 0 moved). Setup +5.04 ps at SS, hold +6.57 ps at FF, power 23.911 mW at TT against the base's 23.906 mW, scan shift and four-state reset pass on the ECO.

Open or not run:
- Release 1.2 is not released: its release run (one clean `make signoff` of one commit, then `signoff run signoff/ssbs_eco1.toml --release`) has not been run.
- Boundary: `make eco1-boundary-report` passes (every row within 0.4 ps of the base but the interrupt's), but the committed release 1.2 timing models differ from release 1.1.1's by more than 0.5 ps on two pins: `scan_out[13]` by up to 9.1 ps at SS, because the patch's address decode loads and reroutes the output net of `acc_addr[8]_flop`, the last flop of chain 13, and `scan_in[14]` by up to 0.69 ps (runs/release_1_2.rst, section Boundary). The fix for the first, decoding from the base inverter that the flop already drives, is not built.
- DRC: nine draws on the ECO GDS (the sign-off run's and seeds 1 to 8) passed with 0 violations and covered 21 of the 33 windows that hold a new cell or a touched wire; the other 12, two of them holding new cells, have not been drawn.
- The tool items of release 1.1.1 were tried again on this machine: two global-route runs from one tree database again gave database files that differ in their bytes with every part of the digest equal, and two `write_timing_model` sessions on one final database wrote byte-equal models, which suggests that the arc order seen between two builds follows the databases' byte difference (not traced in the tool) (runs/release_1_2.rst, section Tool items).

## State of the flow

`make gds` runs every stage from synthesis to the GDS. The ECO stage repairs the routed design with parasitics extracted from its wires (the nets that the round adds are estimated from wire load models, as the tool reports), legalizes only the new and resized cells, and removes only the wires of the nets that they touch. The ECO route then routes those nets over the wires of every other net. When the router stops there with DRT-1231 (a pin without access point), a second session removes every signal wire and routes the block again. In the fifth and sixth passes the route over the kept wires stopped that way on the same scan input, so the sixth pass's ECO route was a full route (runs/eco_incremental.rst). In the release 1.1 build both ECO routes ran over the kept wires. A second ECO round (`eco2`, `eco2_route`) runs the same scripts on the first round's routed and extracted result, and adds a 10 ps guard on input-port hold paths (`flow/eco_port_guard.tcl`), since each ECO route reroutes input port nets that its round did not touch and took up to 8.8 ps from their hold paths at FF.

`make views` writes the hand-off views (abstract LEF, SDC, a late and an early timing model at SS and at FF, each from a session of its own, netlist and SPEF) and reads them back. The abstract must have the final die size, each signal pin the side and layer of its port, and an obstruction over the whole die on M1 to M9 and V1 to V8, with V9 and Pad open for the parent's grid. A parent that holds only the block then reads each corner's pair with `read_liberty -max` (late) and `-min` (early), and its latest and earliest arrival at every output must be the late and early arc. `make views-check` compares both models of each corner with the block's own timing on the final database (setup and hold at sample, pass-through, register-port and scan inputs, and clock to output at every output, the late model against the latest arrival and the early model against the earliest) and fails on a difference above 0.1 ps. OpenSTA writes only late clock-to-output arcs, so the early model is a late one whose clock-to-output tables are moved to the earliest arrival. The read-back, the parent sessions and `make views-check` run in OpenROAD. Its database reads the abstract LEF and the final database, and its OpenSTA reads the timing models, with the final SPEF where the block is timed. `views/` holds the committed LEF and models, and the `rebuilt` check of `signoff` compares them with the ones just built. The committed views are those of release 1.1.1's stage inputs, with each pin's timing groups sorted, written equal from the final databases of two builds (runs/release_1_1_1.rst). The SDC, netlist and SPEF are built and handed off, never committed. `make signoff` runs both, the full `signoff` run and the project's own checks.

The SRAMs have no layout in the kit, so the GDS holds them as empty cells, and sign-off checks the own wires against their LEF pins. The deck runs on 109 of the die's 544 windows of 10 um per draw.

Detailed placement, scan stitch and the tree mirror cells in a session of their own (`flow/mirror_cells.tcl`), since `optimize_mirroring` in a session whose threads have created cells gave different flips from run to run.

Known weaknesses:
- The ECO route can fall back to a full route, as above.
- The ECO routes reroute input port nets that their round did not touch. The guard covers the largest loss seen, not a bound, and costs 206 hold buffers.
- The ECO routes also reroute untouched internal nets and clock nets: the second route took 2.9 ps of hold from a lane-to-lane scan link, below the rounds' 8 ps margin.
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
| `eco/` | release 1.2's ECO: RTL and bench patches, base digest, and the patch, route, second-round and final scripts |
| `doc/` | specification (`plan.rst`), interface, design review |
| `runs/` | run table, run records and layout pictures |

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's self-checks, the quantizer and rotator unit benches, `signoff run signoff/ssbs.toml --only lock,design,bench,coverage,mutants`, the flow through global placement, `signoff run --early` on the placed database, the floorplan check, and the stage-digest self-test. `make signoff` builds the block to GDS, writes the hand-off views, and runs the full `signoff` run and the project's own checks on the final database (timing models, scan shift, layout check, SLVT share, four-state reset). From an empty build folder it took 2 h 33 min on the 15-core machine of the sixth pass, with the tree and global route at eight threads and the detailed routes at twelve, and runs outside CI; the release 1.1 build's stages took about 2 h 10 min (tree 689 s, detailed route 1,664 s, ECO routes 1,216 and 1,198 s) before the sign-off run. Other targets: `make bench` (all twelve bench runs), `make bench16` (the same runs at 16 lanes on `tests/cases/l16`), `make unit`, `make cases`, `make synth`, `make place`, `make detail_place`, `make scan_stitch`, the project's own checks `make scan-shift`, `make reset-xcheck`, and `make floorplan-check`, `make eco-wires` (signal nets that the ECO route kept, rerouted or added, against the ECO stage's starting database) `make drc-draws` (four more seeds of the DRC deck side by side, and the windows that they and the main run covered together), `make views-check`, `make pin-table` (the pin tables of the integration notes, from the abstract), `make boundary-report` (clock latencies, port-register skew and port slack at SS and FF on the final database), `make unit-cells` (cells by unit after synthesis), `make region-density` (cell density of each floorplan region after global route) `make hold-trace` (the hold buffers of the tree round, and of the first ECO round where its database exists, traced to the pins they serve and timed at FF without them) `make power-shares` (a sign-off run's `power/instances.tsv` summed by hold buffers, clock tree, SRAMs, registers and other cells), `make hold-loss` (what an ECO round's route took from hold, `LOSS_ROUND=eco2` or `eco`), and `make stage-digests` with `make digest-compare OTHER=<other build>/ssbs` (two builds compared stage by stage). `make ci` also runs `tests/digest_selftest.sh` and `tests/base_check_selftest.sh` on the placed database, and `make eco1-function` (bench, coverage and mutants of release 1.2's patched copy).

Release 1.2's ECO (`eco/eco1.mk`): `make eco1-src` (the patched copy in `build/eco1/src`), `make eco1-synth`, `make eco1-base-check`, `make eco1-patch`, `make eco1-route` (route, second round, second route), `make eco1-final`, `make eco1-gds`, `make eco1-wires`, `make eco1-views` and `make eco1-views-check`, `make eco1-signoff`, `make eco1-scan-shift`, `make eco1-reset-xcheck`, `make eco1-boundary-report` and `make eco1-drc-draws`. `make signoff` runs the ECO's steps after the frozen design's.

## Tools

The project needs, on `PATH`: `signoff` (the sign-off command; only its `SIGNOFF PASS` counts as signed off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3, GNU make, and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME` (default `/opt/orfs/flow`).
