Runs
====

One row per flow run that decided something. Slack is setup at SS (0.63 V, 100 C) from the flow's own report, with ideal clocks before the tree. Area is standard-cell area without taps.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - place-1
     - before fda07f2
     - detailed placement
     - -118.6
     - -407,195
     - not run
     - not run
     - not run
     - about 25,200
     - trial_netlist.rst
   * - place-2
     - fda07f2
     - detailed placement
     - +2.7
     - 0
     - not run
     - 0 (trial global route)
     - not run
     - 25,216
     - trial_netlist.rst
   * - place-3
     - 8956217
     - detailed placement
     - +19.0
     - 0
     - not run
     - not run
     - not run
     - 24,800
     - booth.rst
   * - cts-1
     - d91a2ad
     - clock tree
     - -130.4
     - -130.4
     - +2.7
     - not run
     - not run
     - 25,588 with macros
     - full_pass1.rst
   * - grt-1
     - d91a2ad
     - global route
     - -139.5
     - -145.6
     - 0.0
     - 0
     - not run
     - 25,684 with macros
     - full_pass1.rst
   * - route-1
     - d91a2ad
     - detailed route, stopped at fill
     - not reported
     - not reported
     - not reported
     - 0
     - 0 router markers
     - 25,684 with macros
     - full_pass1.rst
   * - cts-2
     - c518bc1
     - clock tree
     - -13.5
     - -103.8
     - -5.7
     - not run
     - not run
     - 25,787 with macros
     - full_pass1.rst
   * - cts-3
     - 06fddc9
     - clock tree (second pass)
     - -13.5
     - -103.8
     - -5.7
     - not run
     - not run
     - 25,787 with macros
     - full_pass2.rst
   * - grt-2
     - 06fddc9
     - global route
     - -0.8
     - -1.2
     - -2.9
     - 0
     - not run
     - 25,842 with macros
     - full_pass2.rst
   * - route-2
     - d3e7318
     - final database and GDS, no ECO round
     - +5.8
     - 0
     - -5.8
     - 0
     - 0 router markers
     - 25,842 with macros
     - full_pass2.rst
   * - full-2
     - d3e7318
     - complete sign-off run (figures are sign-off's)
     - +5.8
     - 0
     - -9.9
     - 0
     - 208 M4.S.2, 10 V8 markers
     - 11,463 (sign-off's cell area)
     - full_pass2.rst
   * - route-3
     - 5b0dcb6
     - ECO round and route, final database and GDS
     - +6.3
     - 0
     - +4.9
     - 0
     - 0 router markers
     - 25,857 with macros
     - full_pass2.rst
   * - full-3
     - 5b0dcb6
     - complete sign-off run (figures are sign-off's)
     - +6.3
     - 0
     - +1.1
     - 0
     - 208 M4.S.2, 10 V8 markers
     - 11,477 (sign-off's cell area)
     - full_pass2.rst
   * - cts-4
     - d7109d7
     - clock tree, clean clone
     - -14.9
     - not recorded
     - -2.4
     - not run
     - not run
     - not recorded
     - full_pass3.rst
   * - grt-3
     - d7109d7
     - global route with repair
     - -12.6
     - -177.5
     - -5.5
     - 0
     - not run
     - 26,014 with macros
     - full_pass3.rst
   * - route-4
     - d7109d7
     - detailed route; ECO route stopped with DRT-1231
     - +13.9
     - 0
     - -10.3 (extracted)
     - 0
     - 0 router markers
     - not recorded
     - full_pass3.rst
   * - route-5
     - 356f82b
     - ECO round, full reroute, final database and GDS
     - +14.5
     - 0
     - +2.9
     - 0
     - 0 router markers
     - 26,041 with macros
     - full_pass3.rst
   * - full-4
     - 356f82b
     - complete sign-off run (figures are sign-off's)
     - +14.5
     - 0
     - +2.9
     - 0
     - 210 M4.S.2 (tool row)
     - 11,658 (sign-off's cell area)
     - full_pass3.rst
   * - full-5
     - 3089142
     - uninterrupted ``make signoff`` from a clean checkout, complete sign-off run
     - +11.6
     - 0
     - +1.4
     - 0
     - 210 M4.S.2 (tool row)
     - 11,662 (sign-off's cell area)
     - full_pass4.rst
   * - gds-check
     - f78ead0
     - GDS streamed again with empty SRAM cells, sign-off drc and lvs
     - not run
     - not run
     - not run
     - not run
     - 0
     - not run
     - full_pass4.rst
   * - full-6
     - f78ead0
     - full-5's database streamed again, complete sign-off run (SIGNOFF PASS)
     - +11.6
     - 0
     - +1.4
     - 0
     - 0
     - 11,662 (sign-off's cell area)
     - full_pass4.rst
   * - eco-trial-1
     - full-5's database, 3034c8d scripts before the legalizer change
     - ECO route over the kept wires, whole-design legalizer
     - not extracted
     - not extracted
     - not extracted
     - 0
     - 0 router markers
     - not measured
     - eco_incremental.rst
   * - eco-trial-3
     - full-5's database, 3034c8d
     - ECO route over the kept wires, incremental legalizer, 8 ps hold margin; supply check failed
     - not extracted
     - not extracted
     - not extracted
     - 0
     - 0 router markers
     - not measured
     - eco_incremental.rst
   * - pass-5
     - 3034c8d, advanced to 364d847 during the tree stage
     - ECO route, stopped with a Tcl error in iteration 1
     - +12.8 (extracted, before the ECO round)
     - 0
     - -18.9 (extracted, before the ECO round)
     - 0
     - 0 after detailed route, 990 after ECO iteration 0
     - not measured
     - full_pass5.rst
   * - pass-6
     - fc69498, advanced to a7660a6 during the power grid stage
     - complete make signoff; full-7 SIGNOFF FAIL on the record of excepted endpoints only; full-8 on the same database after the record and views SIGNOFF PASS
     - +10.6 (final), +10.552 (full-7)
     - 0
     - +6.1 (final), +6.135 (full-7)
     - 0
     - 0 router markers; drc 0 on 109 of 544 windows
     - 11,669 (sign-off's cell area)
     - full_pass6.rst
   * - hold-trace
     - fc69498 (sixth pass), tree-stage and ECO databases read only
     - clock tree (4,810 hold buffers) and ECO round (1,608) traced to their pins
     - +4.2 (tree stage)
     - 0 (tree stage)
     - -4.0 (tree stage); -124.2 at FF with the tree-stage buffers taken out
     - not run
     - not run
     - 25,870 with macros (tree stage)
     - hold_buffers.rst
   * - drc-draws
     - fc69498 (sixth pass), final GDS
     - drc check under seeds 1 to 4 beside the main draw
     - not timed
     - not timed
     - not timed
     - not run
     - 0 in each of five draws, 270 of 544 windows covered together
     - not measured
     - drc_draws.rst
   * - release-1.0
     - 7e83910 (started at c08b86a, advanced during the detailed route)
     - complete make signoff and signoff run --release, both SIGNOFF PASS
     - +10.6 (final), +10.552 (sign-off)
     - 0
     - +6.1 (final), +6.135 (sign-off)
     - 0
     - 0 router markers; drc 0 on 109 of 544 windows
     - 11,669 (sign-off's cell area)
     - release_1_0.rst
   * - stitch-branch
     - e748c66, on the detailed-placement database of a fresh build of e172bfb
     - scan stitch, chains ordered by clock branch; scan shift passes
     - -40.2
     - -429.5
     - not run
     - not run
     - not run
     - 25,051 with macros
     - scan_order.rst
   * - tree-1.1
     - ed70d71 (clone started at cb2ced3), tree stage and global route of the release 1.1 candidate
     - lane trunk and group buffers, branch-ordered scan chains; make hold-trace
     - +1.7 (global route)
     - 0.0 (global route)
     - -5.3 (tree stage), -2.1 (global route); 2,943 and 213 hold buffers
     - 0 overflow
     - not run
     - 5,430 cells added by the tree
     - release_1_1.rst
   * - candidate-1.1
     - 518ad73 (the tree-1.1 clone, run on)
     - detailed route, ECO round, final, make views; signoff --only timing, layout, logic, rebuilt, gatesim
     - +17.1 (final)
     - 0
     - -0.254 (sign-off, pt_in_data[14]); 3,706 hold buffers
     - 0
     - 0 router markers; drc not run
     - 11,406 (sign-off's cell area)
     - release_1_1.rst
   * - tree-1.1b
     - 3059982 (trial 6), tree stage alone on the candidate's scan-stitch database
     - shift gates without own pads, converging settle; make hold-trace
     - +9.9
     - 0.0
     - -5.3 (tree stage); 2,494 hold buffers
     - not run
     - not run
     - 4,939 cells added by the tree
     - release_1_1.rst
   * - release-1.1
     - 8408f38 (started at 3059982, advanced as the record states)
     - complete make signoff and signoff run --release
     - +14.2 (final), +14.15 (sign-off)
     - 0
     - +8.0 (final), +7.968 (sign-off); 3,524 hold buffers
     - 0
     - 0 router markers; drc 0 on 218 of 544 windows over three draws
     - 11,388 (sign-off's cell area)
     - release_1_1.rst
   * - candidate-1.1.1 (build C)
     - stage inputs of 883c6ff (working clone; stages up to repair from 04bce7f's equal inputs)
     - views, and signoff run --release on its own database
     - +5.0 (final), +5.04 (sign-off)
     - 0
     - +6.6 (final), +6.57 (sign-off); 3,516 hold buffers
     - 0
     - 0 router markers; drc 0 on 109 of 544 windows
     - 11,388 (sign-off's cell area)
     - release_1_1_1.rst
   * - release-run-1.1.1a (not signed off)
     - 883c6ff
     - make signoff: every step but signoff-full; sign-off FAIL at rebuilt only (arc order in the models)
     - +5.0 (final), +5.04 (sign-off)
     - 0
     - +6.6 (final), +6.57 (sign-off); 3,516 hold buffers
     - 0
     - 0 router markers; drc 0 on 109 of 544 windows
     - 11,388 (sign-off's cell area)
     - release_1_1_1.rst
   * - release-1.1.1
     - 5f8dcea
     - make signoff: every step passed, SIGNOFF PASS; signoff run --release SIGNOFF PASS
     - +5.0 (final), +5.04 (sign-off)
     - 0
     - +6.6 (final), +6.57 (sign-off); 3,516 hold buffers
     - 0
     - 0 router markers; drc 0 on 109 of 544 windows
     - 11,388 (sign-off's cell area)
     - release_1_1_1.rst
   * - eco1-1 (not signed off)
     - before 88aa4f2
     - release 1.2 ECO on the candidate build of release 1.1.1: patch, route of 49 nets, second round, final, GDS, views; signoff run signoff/ssbs_eco1.toml FAIL at frozen (fill excepted), lvs (3 shorts) and routing (M2 shorts), record (no rows)
     - +5.0 (final), +5.04 (sign-off)
     - 0
     - +6.6 (final), +6.57 (sign-off); new paths at least +13.6 after extraction
     - 0
     - 0 router markers; drc on the sign-off draw only
     - 11,388 (sign-off's cell area)
     - release_1_2.rst
   * - eco1-2 (not released)
     - 8b602d9
     - make signoff from an empty build folder: frozen design SIGNOFF PASS, base check 18 of 18 stages equal; ECO patch, route of 55 nets, second round (nothing to repair), final, GDS, views; signoff run signoff/ssbs_eco1.toml failed at record only (no rows), then signoff run --record SIGNOFF PASS (30 passed; record written)
     - +5.0 (final), +5.04 (sign-off)
     - 0
     - +6.6 (final), +6.57 (sign-off); new paths at least +13.7 after extraction; 3,516 + 1 hold buffers
     - 0
     - 0 router markers; drc 0 on nine draws, 21 of 33 ECO windows
     - 11,391 (sign-off's cell area)
     - release_1_2.rst
   * - release-1.3
     - e378435 (stages from fa4e25b's inputs, synthesis byte-equal at 7e26efd)
     - make gds from an empty build folder, with the port-buffer stage added after a first sign-off failed electrical (32 unbuffered cfg_rdata ports); views, project checks and signoff run --record: SIGNOFF PASS (29 passed; not applicable: frozen, antenna, levels, faults, record)
     - -29.5 (tree), -19.6 (global route), +20.0 (detailed route), +18.0 (final), 18.0 (sign-off)
     - 0
     - +7.1 (final), 7.1 (sign-off); 4,549 hold buffers
     - 0
     - 0 router markers after the detailed route and three ECO routes; drc 0 on the default draw
     - 11,983 (sign-off's cell area)
     - release_1_3.rst
   * - release-1.4-a
     - c9d1136
     - make gds from an empty build folder (quantizer with one boundary test, banks unchanged); stopped during global route
     - -74.1 (tree, after repair; 1,233 endpoints, bank SRAM write data)
     - -26,605 (tree)
     - tree 1,640 hold buffers
     - not run
     - not run
     - 9,388 after synthesis
     - release_1_4.rst
   * - release-1.4-b
     - 121539a
     - make gds (carry-select bank add); stopped at the end of global route
     - -26.9 (placement), -29.7 (tree), -60.7 (global route; quantizer partial_low_carry)
     - -236.3 (global route)
     - 1,735 (tree) and 155 (global route) hold buffers
     - 0
     - not run
     - 9,361 after synthesis
     - release_1_4.rst
   * - release-1.4-c
     - d6f9c83
     - synthesis (quantizer operand pair registered in the fold stage); stopped for its cell count
     - not run
     - not run
     - not run
     - not run
     - not run
     - 9,900 after synthesis (76,906 cells)
     - release_1_4.rst
   * - release-1.4
     - e43ecf3 (stage inputs; later commits change documents, views and records)
     - make gds from an empty build folder, views, project checks (all pass) and signoff run --record: SIGNOFF FAIL (27 passed; failed: slack, hold -4.2 ps at FF on one cfg_clk scan link, and rtl, which passes with partial_sum[42] listed as retimed); a clean clone's build equal by digest through global route
     - +15.5 (placement), +9.7 (tree), -11.1 (global route), +17.7 (detailed route), +17.9 (final), 17.9 (sign-off)
     - 0 (final)
     - -4.2 (final), -4.2 (sign-off); 2,359 hold-buffer cells
     - 0
     - 0 router markers after the detailed route and two ECO routes; drc 0 on the default draw
     - 11,256 (sign-off's cell area)
     - release_1_4.rst
   * - release-1.5
     - 87e63ab (make signoff in a clean clone); a0e285d (views committed, signoff run --record on the same build)
     - make signoff from an empty build folder: every stage, views and project check passed, signoff failed only on rebuilt (release 1.4's committed views); after the views were committed, signoff run --record: SIGNOFF PASS (29 passed); make signoff in the same clone at afa644d, no stage rebuilt: every step passed, SIGNOFF PASS (30 passed); a second build equal by digest at all 18 stages
     - +15.5 (placement), +9.7 (tree), -11.1 (global route), +17.7 (detailed route), +17.9 (final), 17.9 (sign-off)
     - 0 (final)
     - +5.8 (final), +5.8 (sign-off); 2,367 hold-buffer cells
     - 0
     - 0 router markers after the detailed route and two ECO routes; drc 0 on the default draw and four more (268 of 544 windows)
     - 11,257 (sign-off's cell area)
     - release_1_5.rst
   * - release-1.6-a1
     - 414c925 (ECO stages on release 1.5's detailed route, working build)
     - final stage and make layout-check (17 of 17); the second ECO route took 2.7 to 3.3 ps of hold through a clock net that the round's legalizer had touched; no sign-off
     - +17.9 (final)
     - 0 (final)
     - +6.2 (final); 3,346 hold-buffer cells
     - 0
     - 0 router markers after the two ECO routes
     - -
     - release_1_6.rst
   * - release-1.6
     - e9e2ca9 (stage inputs and views; make signoff from a clean checkout); 37a6050 (the same stage inputs, working build on release 1.5's detailed route)
     - make signoff from a clean checkout and an empty build folder: every stage, the views, views-check and every project check (hold-margin among them) passed, SIGNOFF PASS (30 passed); the working build's signoff run --record: SIGNOFF PASS (29 passed); the two builds equal by digest at all 18 stages
     - +15.5 (placement), +9.7 (tree), -11.1 (global route), +17.7 (detailed route), +17.9 (final), 17.9 (sign-off)
     - 0 (final)
     - +8.6 (final), +8.57 (sign-off); 3,318 hold-buffer cells
     - 0
     - 0 router markers after the detailed route and two ECO routes; drc 0 on the default draw
     - 11,351 (sign-off's cell area)
     - release_1_6.rst
