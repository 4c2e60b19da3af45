Release 1.5
===========

Release 1.5 is release 1.4's layout with one change to the ECO rounds, which left hold at -4.2 ps at FF on one ``cfg_clk`` scan link in release 1.4. RTL, synthesis, floorplan, constraints, limits and every stage up to the detailed route are those of release 1.4, input for input.

Cause of the hold miss
----------------------

``make hold-loss`` times each endpoint at FF alone, on an ECO round's database with its routed SPEF and on the database after its route. On release 1.4 it had ``u_cfg_bridge.held_wdata[23]_flop/SI`` at -2.29 ps after the second round and at -4.20 ps after that round's route, while the round's repair had reported hold met at +6.0 ps. The round's own repair, repeated in a session that stops after it, timed the link at +13.1 ps: the QN net of ``u_cfg_bridge.held_wdata[26]``, which the repair had touched and left with its connections unchanged, carried 11.0 fF from wire load models (the tool warns of them, EST-0027) against 6.0 fF from the routed SPEF, which made the path 15.3 ps slower in the repair's view. A session on the same database and SPEF that reads the SPEF afresh gave -2.29 ps.

The mend: after the hold repair, each ECO round reads the routed SPEF again, which gives every net that it holds its routed parasitics back, and puts an ``HB1xp67`` (about 13 ps at FF) ahead of each endpoint that is still below the 6 ps margin at FF, in up to three passes (``flow/eco.tcl``, ``FLW-0312`` in the stage log). The nets that the round changed are then timed from their routes before the round, and the nets that it added from wire load models, as in the repair itself. Repeating release 1.4's second round with the mend put one ``HB1xp67`` ahead of ``held_wdata[23]_flop/SI``, which that session then timed at +7.8 ps, with setup unchanged at +17.9 ps.

Sign-off's slack check is the check that shows the miss; the project writes no check of its own for what sign-off checks.

Hold cells
----------

The layout check of release 1.4 counted 2,359 ``HB`` cells where the rounds had reported 1,991 inserted buffers. ``make hold-count`` counts the cells of each stage's database by the flow's names for them. Counted that way, release 1.4's first ECO round added 396 cells where its repair message (RSZ-0032) read 33, and its second round 19 where it read 12, while the tree and global-route rounds added one fewer each than they reported; that accounts for all 368. The round counts below are therefore taken from the databases.

Run
---

The release run is ``make signoff`` in a clean clone of commit 87e63ab, run under ``env -i`` with an empty HOME and an empty build folder on the 15-core machine (run release-1.5 in runs/runs.rst). It built the 18 stages from synthesis to the GDS in 2 h 25 min, wrote and checked the views, and ran the full ``signoff`` run and the project's own checks, 3 h 6 min in all. Beside it, the build of release 1.4 in a working clone was brought to the same commit: its stages from synthesis to the detailed route had been built from inputs equal to 87e63ab's, and ``make gds`` there ran the ECO rounds and the final stage again with the mend, then four more draws of the DRC deck. ``make digest-compare`` found the two builds equal at all 18 stages, from synthesis to the final stage (the database files from global route on differ in their bytes, as in earlier releases).

.. code-block:: text

   stage            figure                                release 1.5         release 1.4
   placement        setup at SS (ideal clocks)            +15.5 ps            +15.5 ps
   tree             setup at SS / hold cells added        +9.7 ps / 1,660     +9.7 ps / 1,660
   global route     wire length / overflow                641,903 um / 0      641,903 um / 0
   global route     setup at SS / hold cells added        -11.1 ps / 223      -11.1 ps / 223
   detailed route   setup at SS / router markers          +17.7 ps / 0        +17.7 ps / 0
   first ECO round  hold at FF before / hold cells added  -12.6 ps / 400      -12.6 ps / 396
   second ECO round hold at FF before / hold cells added  +5.1 ps / 20        -2.3 ps / 19
   input-port guard hold cells added                      64                  61
   final            setup at SS / hold at FF              +17.9 ps / +5.8 ps  +17.9 ps / -4.2 ps

The first round's repair left three endpoints below 6 ps once the routed SPEF was read again, and the mend put four ``HB1xp67`` there: ``u_cfg_bridge.held_wdata[23]_flop/SI`` at -4.33 ps (two passes), ``pt_out_data[188]_flop/D`` at +3.91 ps and ``u_correlator.g_lane[24].u_lane.sample_held[3]_flop/D`` at +5.82 ps. The second round's hold repair left none, and its route took no endpoint below +5.8 ps. Stage times: tree 839 s, global route 1,097 s, detailed route 1,886 s, ECO routes 1,444 and 1,377 s, final 115 s.

The project's own checks on the final database pass: ``make views-check``, ``make scan-shift``, ``make reset-xcheck``, ``make layout-check`` (17 of 17 items) and ``make slvt-check``.

.. code-block:: text

   PASS utilization: 51.9% of the core (cells, taps and macros), allowed 45 to 53%
   PASS SLVT share: 5179 of 77472 cells (6.7%, at most 35%)
   PASS hold buffers: 2367 HB delay cells, at most 3500
   PASS placed cells: 77472 cells without taps and fillers, at most 82000
   FLOORPLAN CHECK PASSED: 17 of 17 items hold

``make hold-count`` on the final build:

.. code-block:: text

   stage           HB cells   added  removed  added by name
   cts                 1660    1660        0  hold 1660
   route_global        1883     223        0  hold 223
   route_detail        1883       0        0
   eco                 2283     400        0  hold 396, hold_mend 4
   eco_route           2283       0        0
   eco2                2367      84        0  hold 20, hold_guard 64
   eco2_route          2367       0        0
   final               2367       0        0

Sign-off
--------

The ``signoff run signoff/ssbs.toml`` of ``make signoff`` passed every check but ``rebuilt``, which compared the views just built with the committed ones, still release 1.4's:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 674 s
   PASS  rtl          7 of 7 items passed, 1356 s
   PASS  record       16 of 16 items passed, 0 s
   FAIL  rebuilt      1 of 5 items passed, 2 s
           fail views/ssbs_ss_late.lib: 44 entries differ from build/ssbs/views/ssbs_ss_late.lib: ssbs/bus/cfg_addr[7]/timing/rise_constraint/values (-241.04724 against -238.56531), ...
   figures: ... cell_area_um2=11257 wire_length_um=5.2181e+05 power_mw=23.683 period_ns=0.9042 setup_slack_ns=0.017863 hold_slack_ns=0.005804 ...
   SIGNOFF FAIL ssbs (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults

The views of this build were then committed (commit a0e285d), and ``signoff run signoff/ssbs.toml --record`` on the same build, from a checkout of that commit, gave:

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed
   PASS  slack        42 of 42 items passed
   PASS  rtl          7 of 7 items passed
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=71843 ... cell_area_um2=11257 wire_length_um=5.2181e+05 power_mw=23.683 period_ns=0.9042 setup_slack_ns=0.017863 hold_slack_ns=0.005804 ...
   SIGNOFF PASS ssbs: 29 passed; not applicable: frozen, antenna, levels, faults, record

The run wrote its figures to ``runs/signoff.csv``. The same clone was then brought to commit afa644d, which holds the views and this record, and ``make signoff`` there rebuilt no stage and passed every step: ``SIGNOFF PASS ssbs: 30 passed; not applicable: frozen, antenna, levels, faults`` (``record`` and ``rebuilt`` among the passes), ``make signoff: every step passed``, 40 min 31 s.

Setup is +17.9 ps at SS, from ``u_phase_align.u_quant.fold_reflect_flop`` to ``partial_low_carry_flop/D``. Hold is +5.8 ps at FF in ``func`` and ``shift``, on the lane shift ``u_correlator.g_lane[12].u_lane.tap_bits[109]`` to ``g_lane[13]...tap_bits[109]/D``. Power is 23.68 mW at TT, 9.28 mW of it in the SRAMs, 5.94 mW in the clock network and 0.21 mW in the hold buffers (``make power-shares``). IR drop is VDD 0.95% (6.63 mV) and VSS 1.80% (12.6 mV), clock-pin slew 36.1 ps at TT, and port-register skew at most 26.5 ps at FF against 45.2 ps.

The deck checks a fifth of the die's windows per draw. Four more draws (seeds 1 to 4, run on the second build, whose layout is equal by digest) passed, and with the main run's draw they covered 268 of the 544 windows (``flow/drc_windows.py``).

What failed or went unchecked
-----------------------------

- No ``make signoff`` ran from an empty build folder at a commit that holds release 1.5's views; the passing ``make signoff`` at afa644d reused the clean clone's build of 87e63ab, and the commits between change no stage input.
- The two builds are equal by digest at every stage. The second build's stages up to the detailed route were built in the release 1.4 session from inputs equal to this commit's, not anew in this session.
- The mend times the nets that the round changed from their routes before the round, and the nets that it adds from wire load models. The second round's route took no endpoint below the margin here, but the mend is no bound on what a route takes.
- The DRC deck covered 268 of the 544 windows over five draws; 276 windows were not drawn.
- The SRAM views are typical only, so power, IR drop and timing at the SRAM pins are estimates.
- Five surviving mutants are argued equivalent at the ports and not proved (runs/mutants.rst), and 903 of 34,880 compare points of the RTL comparison rest on random runs.
- Clock skew at the tree stage is 77.1 ps at SS, above the plan's 60 ps, as in earlier releases.
