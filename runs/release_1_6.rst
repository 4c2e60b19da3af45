Release 1.6
===========

Release 1.6 is release 1.5's layout with the ECO rounds changed so that the block keeps its 8 ps hold margin at FF. RTL, synthesis, floorplan, constraints, limits and every stage up to the detailed route are those of release 1.5, input for input.

The hold margin
---------------

A block needs 4 to 6 ps of hold in hand for flat timing at a parent, so the block keeps 8 ps at FF beyond its hold uncertainty at every endpoint (Plan, section Hold-buffer budget). Release 1.5's ECO rounds repaired to 6 ps, to keep the hold buffers under their cap, and its sign-off hold was +5.8 ps, below both figures. ``make hold-margin`` (new, ``tests/check_hold_margin.tcl``, a step of ``make signoff``) times the final database with its SPEF at FF in ``func`` and in ``shift``, one session each, and fails when an endpoint has less than 8 ps. On release 1.5's final database it fails:

.. code-block:: text

   HOLD MARGIN FAIL: func: worst hold slack at FF 5.80 ps, 482 endpoints below 8 ps, the worst at u_correlator.g_lane[13].u_lane.tap_bits[109]_flop/D from u_correlator.g_lane[12].u_lane.u_shift_gate.u_icg/GCLK
   HOLD MARGIN FAIL: shift: worst hold slack at FF 6.00 ps, 44 endpoints below 8 ps, the worst at u_regs.results[7][3]_flop/SI from u_regs.results[6][3]_flop/QN
   HOLD MARGIN CHECK FAILED

(That run named the launching gate's output as the start; the check now names the launching register.) It also fails on a missing database and on a margin that is not a number.

On release 1.5's final database, 478 endpoints in ``func`` had 6 to 8 ps at FF, 410 had 8 to 9 ps, and 65 input-port hold paths had 16 to 18 ps. Each endpoint that a round lifts takes about one buffer, so the 8 ps margin was estimated to cost about 950 more buffers than release 1.5's 2,367, within the cap of 3,500. ``make hold-loss`` on release 1.5 showed that its second ECO route took up to 0.52 ps from endpoints near the margin, through nets that its round had not touched.

Attempts
--------

Attempt 1 (commit 414c925): both ECO rounds repair hold to 8 ps again and the second to 9 ps, a guard of 1 ps against its own route, which no round follows; the input-port guard counts its 10 ps from the 8 ps margin (18 ps). Built from release 1.5's detailed route:

.. code-block:: text

   first ECO round   hold at FF before -12.6 ps; 882 HB cells added (876 by the repair, 6 by the mend); 657 nets touched
   first ECO route   1,576 s, 0 router markers
   second ECO round  hold at FF before +6.6 ps; 581 HB cells added (445 by the repair, 127 by the port guard, 9 by the mend); 395 nets touched
   second ECO route  1,389 s, 0 router markers
   final             setup +17.9 ps at SS, hold +6.2 ps at FF
   layout check      17 of 17: utilization 52.1%, 3,346 HB cells, 78,451 placed cells, SLVT 6.6%

The second route took 2.7 to 3.3 ps from the lane shifts into ``u_correlator.g_lane[8]`` (``make hold-loss LOSS_ROUND=eco2 LOSS_MARGIN=9``: ``tap_bits[37]_flop/D`` from +9.13 to +6.24 ps, 72 endpoints below 9 ps after the route). Each of them runs through ``clk_lane_group_0_n``, which the round had touched and whose capacitance rose from 30.25 to 33.12 fF after the route. The round had not changed that net: the incremental legalizer, making room for the new buffers, had moved the tree's delay pads ``clk_pad_202`` and ``clk_pad_208``, which it drives, by 0.75 and 0.83 um. So the route rerouted a clock net, which the guard did not cover. The first round had touched eight clock nets in the same way.

Attempt 2 (commit 37a6050): as attempt 1, and every placed instance on a clock net (13,927 tree cells, clock gates and clocked sinks) is held in place while an ECO round legalizes, so that no clock net loses its wires in an ECO round (``FLW-0315`` in the stage log). The first round then touched 550 nets, none of them a clock net.

.. code-block:: text

   first ECO round   hold at FF before -12.6 ps; 882 HB cells added (876 by the repair, 6 by the mend); 550 nets touched
   first ECO route   1,321 s, 0 router markers
   second ECO round  hold at FF before +6.9 ps; 553 HB cells added (415 by the repair, 131 by the port guard, 7 by the mend); 301 nets touched
   second ECO route  1,452 s, 0 router markers
   final             setup +17.9 ps at SS, hold +8.6 ps at FF
   layout check      17 of 17: utilization 52.1%, 3,318 HB cells, 78,423 placed cells, SLVT 6.6%
   hold margin       func +8.57 ps, shift +9.03 ps at FF, no endpoint below 8 ps

Attempt 2 meets the margin within the caps, so no third attempt was made. Its build (commit e9e2ca9 holds its views) is the first of the two builds below.

The routes still take hold from nets that their rounds did not touch, clock nets among them (``clk_spine_n``, ``clk_center_n`` and ``clk_lanes_n`` changed by 0.19 to 0.47 fF). ``make hold-loss`` has the first route taking up to 1.75 ps (``g_lane[8].u_lane.tap_bits[17]_flop/SI``, +9.25 to +7.50 ps; 37 endpoints below 8 ps after it, which the second round repaired) and the second route up to 1.44 ps (``g_lane[17].u_lane.tap_bits[88]_flop/SI``, +10.69 to +9.25 ps). The second route's loss is larger than its round's 1 ps guard, so the guard is no bound. The margin held because the endpoints that came out lowest, ``g_lane[15].u_lane.tap_bits[115]_flop/D`` at +8.57 ps and ``g_lane[11].u_lane.tap_bits[3]_flop/D`` at +8.60 ps, had started at +9.56 and +9.66 ps.

``make hold-count`` on this build:

.. code-block:: text

   stage           HB cells   added  removed  added by name
   cts                 1660    1660        0  hold 1660
   route_global        1883     223        0  hold 223
   route_detail        1883       0        0
   eco                 2765     882        0  hold 876, hold_mend 6
   eco_route           2765       0        0
   eco2                3318     553        0  hold 415, hold_guard 131, hold_mend 7
   eco2_route          3318       0        0
   final               3318       0        0

The ECO rounds added 1,435 cells, against 484 in release 1.5. That leaves 182 below the cap of 3,500, and 3,577 placed cells below the cap of 82,000.

Run
---

The release run is ``make signoff`` in a clean clone of commit e9e2ca9, which holds the views of attempt 2's build, run under ``env -i`` with an empty HOME and an empty build folder on the 15-core machine (run release-1.6 in runs/runs.rst). It built the 18 stages from synthesis to the GDS in 3 h 1 min (tree 1,131 s, global route 1,145 s, detailed route 2,462 s, ECO routes 1,675 and 1,834 s, final 149 s), with the working build's sign-off run beside its first stages up to the tree, then wrote and checked the views and ran the full ``signoff`` run and the project's own checks, 3 h 53 min in all.

The working build of attempt 2 is the second build: its stages from synthesis to the detailed route are those of release 1.5's clean build (commit 87e63ab), whose inputs are equal to e9e2ca9's, and its ECO rounds and final stage were built in this session from commit 37a6050, whose stage inputs are e9e2ca9's. ``make digest-compare`` found the two builds equal at all 18 stages (the database files from global route on differ in their bytes, as in earlier releases).

.. code-block:: text

   stage            figure                                release 1.6         release 1.5
   placement        setup at SS (ideal clocks)            +15.5 ps            +15.5 ps
   tree             setup at SS / hold cells added        +9.7 ps / 1,660     +9.7 ps / 1,660
   global route     wire length / overflow                641,903 um / 0      641,903 um / 0
   global route     setup at SS / hold cells added        -11.1 ps / 223      -11.1 ps / 223
   detailed route   setup at SS / router markers          +17.7 ps / 0        +17.7 ps / 0
   first ECO round  hold at FF before / hold cells added  -12.6 ps / 882      -12.6 ps / 400
   second ECO round hold at FF before / hold cells added  +6.9 ps / 422       +5.1 ps / 20
   input-port guard hold cells added                      131                 64
   final            setup at SS / hold at FF              +17.9 ps / +8.6 ps  +17.9 ps / +5.8 ps

Sign-off
--------

The ``signoff run signoff/ssbs.toml`` of ``make signoff`` on the clean checkout's build:

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed, 2 s
   PASS  slack        42 of 42 items passed, 567 s
   PASS  rtl          7 of 7 items passed, 1515 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_segments_per_sample=72 synth_cells=71843 die_area_um2=51441 core_area_um2=49386 cell_area_um2=11351 wire_length_um=5.2247e+05 power_mw=23.701 period_ns=0.9042 setup_slack_ns=0.017863 hold_slack_ns=0.008574 timed_endpoints=59297 exceptions=11 excepted_endpoints=25716 max_delays_ns=6.9042
   SIGNOFF PASS ssbs: 30 passed; not applicable: frozen, antenna, levels, faults

The project's own steps of the same ``make signoff`` passed: ``make views-check``, ``make scan-shift``, ``make reset-xcheck``, ``make layout-check`` (17 of 17 items), ``make slvt-check`` and ``make hold-margin``, ending ``make signoff: every step passed``.

.. code-block:: text

   SCAN SHIFT PASS
   RESET XCHECK PASS
   PASS utilization: 52.1% of the core (cells, taps and macros), allowed 45 to 53%
   PASS hold buffers: 3318 HB delay cells, at most 3500
   PASS placed cells: 78423 cells without taps and fillers, at most 82000
   FLOORPLAN CHECK PASSED: 17 of 17 items hold
   PASS SLVT share: 5179 of 78423 cells (6.6%, at most 35%)
   HOLD MARGIN PASS: func: worst hold slack at FF 8.57 ps, 0 endpoints below 8 ps
   HOLD MARGIN PASS: shift: worst hold slack at FF 9.03 ps, 0 endpoints below 8 ps
   HOLD MARGIN CHECK PASSED
   make signoff: every step passed

Before the release run, ``signoff run signoff/ssbs.toml --record`` on the working build gave SIGNOFF PASS (29 passed; record not applicable) with the same figures and wrote them to ``runs/signoff.csv``.

Setup is +17.9 ps at SS, from ``u_phase_align.u_quant.fold_reflect_flop`` to ``partial_low_carry_flop/D``. Hold is +8.57 ps at FF in ``func`` and ``shift``, on the lane shift ``u_correlator.g_lane[14].u_lane.tap_bits[115]`` to ``g_lane[15]...tap_bits[115]/D``; ``make hold-margin``, which takes ``scan_en`` at 1 from the ``shift`` constraints, has +9.03 ps in ``shift``. At the ports hold is at least +14.5 ps at FF (pass-through inputs, ``make boundary-report``). Power is 23.70 mW at TT, 9.28 mW of it in the SRAMs, 5.94 mW in the clock network and 0.22 mW in the hold buffers (``make power-shares`` on the working build's sign-off run). IR drop is VDD 0.95% (6.63 mV) and VSS 1.81% (12.6 mV), clock-pin slew 36.4 ps at TT, and port-register skew at most 26.5 ps at FF against 45.2 ps.

What failed or went unchecked
-----------------------------

- The second ECO round's 1 ps guard is no bound on what its route takes: that route took up to 1.44 ps (``make hold-loss``), and the margin held because the endpoints that came out lowest had started above 9.5 ps. The first route took up to 1.75 ps, which the second round repaired.
- The ECO rounds leave 182 HB cells below the cap. Lane shifts within a lane group, whose check skew is 21 to 23 ps at FF, take most of them; the tree was not changed in this release.
- The second build's stages up to the detailed route are release 1.5's clean build, from inputs equal to this commit's, and were not built again in this session.
- The DRC deck ran on its default draw only (109 of 544 windows); no further draws were run for this layout.
- The SRAM views are typical only, so power, IR drop and timing at the SRAM pins are estimates.
- Five surviving mutants are argued equivalent at the ports and not proved (runs/mutants.rst), and 903 of 34,880 compare points of the RTL comparison rest on random runs.
- Clock skew at the tree stage is 77.1 ps at SS, above the plan's 60 ps, as in earlier releases.
