Release 1.1
===========

Release 1.1 changes the clock tree, the scan order and the hand-off views of release 1.0 to recover the hold buffers that the tree causes. Outline, pins, macros, RTL and constraints are those of release 1.0. The stages up to detailed placement are unchanged, so a fresh build of release 1.0's commit up to the tree (the base build, e172bfb) serves as the reference, and its tree stage gives the same 4,810 hold buffers as the sixth pass.


Summary
-------

The release build is one clean clone with an empty build folder, under ``env -i`` with an empty HOME and the locked limits beside the clone (section Release build). Its ``make signoff`` and ``signoff run signoff/ssbs.toml --release`` on the same database both end SIGNOFF PASS (a first ``--release`` run lost its routing check to memory, as section DRC draws states, and was run again). Release 1.0's figures are from its release run (commit 7e83910), which equals the sixth pass.

.. code-block:: text

   figure                                   release 1.0        release 1.1          target
   hold buffers, all rounds                 7,067              3,524                at most 3,500 (missed by 24)
     tree / global route / ECO rounds       4,810 / 649 / 1,608  2,494 / 238 / 577 + 9 + 206 guard
   placed cells after the ECO rounds        85,331             81,528               at most 82,000
   power at TT, workload run                24.32 mW           23.91 mW             below 24.32 mW
     clock network (sign-off's clock group) 5.71 mW            5.36 mW
     hold buffers (power/instances.tsv)     not measured       0.274 mW (1.1%)
   setup at SS (sign-off)                   +10.6 ps           +14.2 ps             met, 27 ps uncertainty, 5% OCV
   hold at FF and in shift (sign-off)       +6.1 ps            +8.0 ps              met, 8 ps uncertainty
   cell area                                11,669 um2         11,388 um2
   utilization                              52.8%              52.2%
   clock skew / port-register skew         58.7 / 19.6 ps     75.8 / 28.6 ps   port skew at most 45.2 ps
   static IR drop VDD / VSS                 1.11% / 2.20%      0.87% / 1.95%        3% per rail

Release 1.0's hold-buffer share of power was not measured: its databases are not on this machine, and a rebuild of its base build past the tree was killed for memory when it ran beside this build's second ECO round. At release 1.1's 0.078 uW per hold buffer, 7,067 buffers would draw about 0.55 mW (an estimate, not a measurement). The clock network's 5.71 mW is the clock group of release 1.0's sign-off run.

The hold-buffer cap is missed by 24. Without the second round's guard on input-port hold paths (206 buffers) the build had 3,318, and sign-off failed hold at a pass-through input by 0.5 ps (section ECO rounds). That and the first candidate (3,706, and a 0.25 ps hold miss) are the three attempts that the record counts, and the release goes on with the best figure that meets every margin.

.. image:: release_1_1.png
   :alt: Routed release 1.1 block, 318.6 x 161.5 um die: cell outlines, M5 wires, and the SRAMs' placement blockages in red (flow/picture.py on the final DEF)

Trial trees
-----------

Each trial ran the tree stage alone, at eight threads, on the base build's scan-stitch database (release 1.0's chains), and was read with ``make hold-trace``. Figures are from the stage's own report at SS (0.63 V, 100 C) and FF (0.77 V, 0 C).

.. list-table::
   :header-rows: 1

   * - tree
     - lane gates
     - target (ps, SS)
     - skew SS / FF (ps)
     - port-register offset SS / FF (ps)
     - hold buffers
   * - base (release 1.0's tree)
     - on their quadrant buffers, own pad stacks
     - 414.0
     - 54.6 / 45.1
     - 17.3 / 21.7
     - 4,810
   * - trial 4
     - lane trunk on ``clk_spine`` with four delay stages, shared pad ladders under every driver
     - 443.3
     - 88.4 / 82.5
     - 48.6 / 60.5
     - 5,796
   * - trial 5
     - as trial 4, branches may also lose a pad of their own
     - 439.5
     - 54.2 / 60.6
     - 25.9 / 44.4
     - 4,994

Trial 4 left lane group 2 about 33 ps late at FF. Its lanes had taken pads while the ladders were settling, and the stage could only add pads and move a branch up a rung, so a late lane stayed late. Trial 5 lets a branch lose its own pad, which brought the skew back, but the trace of trial 5 shows where the buffers went:

.. code-block:: text

   group (trial 5, tree stage)                      served pins  buffers  slack (ps)  check skew (ps)  nominal skew (ps)
   clk register pairs parting at clk_lane_group_*           841      798        +2.1            +15.2               +0.9
   clk register pairs parting at clk_lanes                  621      554        +1.0            +22.2               +2.6
   clk register pairs parting at clk_spine                  221      542       -38.6            +61.8              +28.5
   clk register pairs parting at clk_quadrant_*             377      374        +0.3            +19.0               +1.1
   clk register pairs parting at clk_center                 130      165        -9.3            +37.5              +10.3
   clk register pairs parting at clk_shared_*               148      140        +2.7            +14.5               +3.3
   cfg_clk paths                                            473    1,198       -80.1             +5.8                0.0
   clk input ports                                          601    1,224       -59.2            +69.2              +28.1

Lanes within a group now part below their group buffer, and their check skew fell from 21.3 to 15.2 ps, not to the 8 ps of the model. The unshared part is still about 72 ps on each side at FF: the rungs and pads under the group buffer, the gate and two levels of the leaf tree. Two costs came with the spine. Paths between the lanes and the rest of the correlator part at ``clk_spine`` (542 buffers), and the whole tree came 25 ps later, which raised the input ports' check skew (1,224 buffers against 840). The ladders under the other drivers kept the check skew of pairs parting at a tap (14.5 against 14.7 ps) and raised the skew at FF from 45.1 to 60.6 ps, since their larger cells scale from SS to FF unlike the BUFx2 pads that the balance is measured in.

The tree of commit cb2ced3 therefore hangs the lane trunk on ``clk_center`` beside the quadrant buffers, drops the ladders and keeps one pad stack per branch, with branches settled both ways. The lanes then set the target (420.7 ps at SS, lane 11's shift gate), and the trunk takes no delay stage.

Scan order
----------

The branch-ordered stitch (runs/scan_order.rst) leaves 539 of 10,841 links on two clock branches, against 3,711, with the same two lockup latches and a passing scan-shift simulation.

First candidate tree
--------------------

The first candidate is a ``make signoff`` in a clean clone of commit cb2ced3 with an empty build folder, under ``env -i`` with an empty HOME and the locked limits beside the clone. Its tree stage stopped at the new lane-to-lane report, which took every pair of neighbouring lanes to have a timed path. Lanes 8 and 9 have none once the scan links between them are gone. Commit ed70d71 lists such a pair as having no path, and the clone was advanced to it and the tree stage run again from the same scan-stitch database (``make route_global``, tree at eight threads). The stages up to the scan stitch ran from cb2ced3, whose stage inputs up to there equal ed70d71's.

.. code-block:: text

   tree stage (cts report)         base (release 1.0 tree)   candidate (ed70d71)
   cells added                     7,508                     5,430
   pads / lane trunk stages        885 / -                   681 / 0
   hold buffers                    4,810                     2,943
   skew SS / FF                    54.6 / 45.1 ps            56.6 / 43.2 ps
   port-register offset SS / FF    17.3 / 21.7 ps            25.4 / 21.3 ps   (allowance 45.2 ps)
   SRAM lead at FF                 65.4 to 79.3 ps           67.6 to 77.5 ps
   worst hold at FF after repair   -4.0 ps                   -5.3 ps

Hold at FF from each lane to the next before any hold buffer (``lane_shifts.txt``) is -10.2 ps at worst (lanes 5 to 6), -1.8 ps from lane 15 to 16 and +12.4 ps from lane 31 to 0. In the sixth pass the path from lane 0 to lane 1 alone had -2.2 ps, and now has +27.0 ps.

The settle step after legalization did not converge. It alternated between adding about 23 pads and removing about 18 in each of its twelve rounds and stopped at the cap, so a few branches stay up to a pad from the target. This is listed as a weakness of the stage.

``make hold-trace`` on the candidate's tree stage (FF, buffers taken out in the session):

.. code-block:: text

   group                                            served pins  buffers  slack (ps)  check skew (ps)  nominal skew (ps)
   clk register pairs parting at clk_lane_group_*           366      364        -3.6            +32.3              +17.9
   clk register pairs parting at clk_lanes                  348      348         0.0            +28.1               +8.6
   clk register pairs parting at clk_center                 123      125       -18.8            +48.2              +18.1
   clk register pairs parting at clk_tap_*                   51       48        +3.5            +20.1               +7.8
   clk register pairs parting at clk_quadrant_*              47       47        +0.6            +20.0               +4.2
   clk register pairs on one clock gate                       2        2        +5.8            +10.1               +5.8
   cfg_clk paths                                            471    1,206       -80.2             +6.2                0.0
   clk input ports                                          518      804       -47.5            +48.2               +6.6
   total                                                  1,926    2,943

The register pairs take 934 buffers at the tree stage, against 2,772 in release 1.0, and the ``cfg_clk`` and port groups stay as budgeted (2,010 against 2,038). The pairs that still need buffers are those whose two branches are badly balanced. Their nominal skew (17.9 ps median within a lane group) is the settle step's residue, not the shared path, so a settle that converges is the next change. The budget of Plan, section Hold-buffer budget, leaves 746 buffers to the register pairs over all three rounds. The tree stage alone uses 934, so the cap of 3,500 holds only if the global-route and ECO rounds add fewer than 557 together, against 2,257 in release 1.0. That has not been measured.

Global route of the candidate (471 s at eight threads):

.. code-block:: text

                                   sixth pass (release 1.0)   candidate (ed70d71)
   overflow                        0                          0
   wire length                     663,832 um                 660,086 um
   worst setup at SS               -3.4 ps                    +1.7 ps
   hold buffers in the round       649                        213
   worst hold at FF after it       not recorded               -2.1 ps (the stage's own report)

The tree and global-route rounds add 3,156 hold buffers together, against 5,459 in release 1.0, which leaves 344 of the 3,500 for the ECO round (1,608 in release 1.0). The candidate was stopped after global route, before the detailed route.

First candidate, routed
-----------------------

The first candidate's clone (ed70d71, advanced to 518ad73, whose later commits change no stage input) then ran on through the detailed route, the ECO round, its route, the final stage and ``make views``, and ``signoff run --only timing,layout,logic,rebuilt,gatesim`` on that database:

.. code-block:: text

   detailed route                   0 router markers (28 min at eight threads)
   ECO round                        routed design: setup +17.3 ps at SS, hold -23.8 ps at FF; 550 hold buffers
   ECO route                        over the kept wires, 0 markers (1,261 s at twelve threads)
   hold buffers, three rounds       2,943 + 213 + 550 = 3,706 (cap 3,500)
   sign-off (partial)               setup +17.1 ps; hold -0.254 ps at FF, pt_in_data[14] to the first
                                    pass-through stage, in func and shift; 81,735 placed cells;
                                    23.92 mW at TT (clock network 5.40 mW); rebuilt open (views/ of 1.0)
   make views, views-check          pass (1,228 parent arrivals a corner within 0.0001 ps)

The hold miss came from the flow, not the tree. Each port budget refers to the register nearest the mean clock arrival, which the constraints pick when they are read. The ECO round and the final report read the constraints before the SPEF, so they picked the register on estimated wires. On the final database that register's extracted clock came 2.5 ps after the one picked on the extracted tree, and the final report showed the path at +3.3 ps, against +0.9 ps with the SPEF read first and -0.25 ps in sign-off. Commit 01ac497 reads the SPEF first in both. The first candidate also missed the cap of 3,500 by 206 buffers, and was not taken further.

Shift gates without pads (trials 6 and 7)
-----------------------------------------

The first candidate's tree was read lane by lane (a script outside the repository that printed, for each lane gate, its pads and the arrival at its clock input and output). Of the 32 shift gates, 27 had no pad and 5 had one (lanes 0, 6, 24, 30 and 31), each for being more than half a pad early against the target. A shift gate with a pad clocked its registers about 30 ps later at SS than its neighbour without one (lane 5 at 336.4 ps and lane 6 at 366.8 ps at the gate's output). Those pairs took the buffers: by the trace's pin list, lanes 5 to 6 and 29 to 30 needed 128 buffers each and lanes 23 to 24 another 103. A pad on one of two neighbouring lanes parts them by a whole pad, whatever the target.

Commit 3059982 therefore leaves the 32 shift gates (and their clones) out of the per-branch padding. The delay that all of them need goes on the lane trunk, as before, and they set the target, so it takes none. The settle step now legalizes after each round, so that a pad is timed where it stays, and a branch moves one way only, since a placed pad can take more than a pad step and a branch that may both gain and lose one swaps it every round.

Both trials ran the tree stage alone at four threads on the first candidate's scan-stitch database. Trial 7 also put sixteen lanes on each group buffer, so that only lanes 15 to 16 and 31 to 0 would part at the lane trunk.

.. code-block:: text

   tree stage (cts report)         candidate (ed70d71)   trial 6 (3059982)   trial 7 (16 lanes a group)
   target at SS                    420.7 ps              420.7 ps            440.6 ps
   pads                            681                   648                 746
   settle rounds                   12 (cap), not settled 3, settled          settled
   hold buffers                    2,943                 2,494               4,082
   skew SS / FF                    56.6 / 43.2 ps        54.9 / 39.8 ps      75.3 / 54.1 ps
   port-register offset SS / FF    25.4 / 21.3 ps        12.5 / 20.2 ps      16.5 / 27.6 ps
   worst lane shift at FF          -10.2 ps (5 to 6)     -4.1 ps (20 to 21)  -22.7 ps (15 to 16)

Trial 7's group buffers drive 64 gates each, which made the tree 20 ps later, and its two groups came apart, so that every lane shift from 15 on failed. It was dropped. ``make hold-trace`` on trial 6:

.. code-block:: text

   group (trial 6, tree stage)                      served pins  buffers  slack (ps)  check skew (ps)  nominal skew (ps)
   clk register pairs parting at clk_lanes                  204      204        +0.5            +26.3               +6.6
   clk register pairs parting at clk_lane_group_*           105      104        +3.3            +22.7               +6.8
   clk register pairs parting at clk_center                  84       85        -4.8            +33.4               +4.5
   clk register pairs parting at clk_quadrant_*              52       52        +0.5            +20.3               +4.9
   clk register pairs parting at clk_tap_*                   40       37        +2.4            +21.1               +8.9
   clk register pairs on one clock gate                       2        2        +5.8            +10.1               +5.8
   cfg_clk paths                                            471    1,206       -80.2             +6.2                0.0
   clk input ports                                          518      804       -51.9            +52.7              +11.9
   total                                                  1,476    2,494

The register pairs take 484 buffers, against 934 in the first candidate and 2,772 in release 1.0. The lane pairs that still need buffers are the group boundaries (lanes 7 to 8 at -2.2 ps and 15 to 16 at -1.3 ps, parting at the lane trunk) and two pairs within a group (10 to 11 at -1.7 ps and 20 to 21 at -4.1 ps), whose shift gates differ by the leaf trees below them. Their check skew is still 22.7 ps within a group, not 8 ps: the nominal skew fell from 17.9 to 6.8 ps, and the rest is the 5% OCV on about 80 ps of gate and leaf tree on each side below the group buffer.


Release build
-------------

A clean clone of commit 3059982 (trial 6's tree) with an empty build folder ran ``make route_global`` and ``make route_detail`` under ``env -i`` with an empty HOME, the locked limits beside the clone. Its stages gave, at eight threads (twelve for the ECO routes):

.. code-block:: text

   tree stage          4,939 cells added, 648 pads, 0 lane trunk stages, 2,494 hold buffers, settled in 3 rounds
                       skew 54.9 / 39.8 ps at SS / FF, port-register offset 12.5 / 20.2 ps, SRAM lead 67.6 to 77.5 ps at FF
                       setup +9.9 ps at SS, hold -5.3 ps at FF after repair (the stage's own report)
   global route        0 overflow, 658,752 um, setup -2.2 ps (TNS -4.0 ps), 238 hold buffers, hold -3.5 ps
   detailed route      0 router markers, 1,664 s, setup +33.5 ps
   ECO round           routed: setup +14.2 ps, hold -14.8 ps; 582 endpoints, 577 hold buffers; route over the kept wires, 1,216 s, 0 markers
   second ECO round    routed: hold 0.0 ps; 9 endpoints, 9 hold buffers, and the port guard's 206; route over the kept wires, 1,198 s, 0 markers
   final               setup +14.2 ps at SS, hold +8.0 ps at FF

The tree stage equals trial 6 exactly (the same 2,494 buffers and the same trace), at eight threads against four. The clone was advanced during the run, each time before the stages whose inputs the new commit changed had run: to 01ac497 during the detailed route (ECO round and final stage read the SPEF before the constraints), to 5485c72 and d797f52 after the first ECO route (second ECO round, then its port guard), and to 280e0b2 and 8408f38 after the final stage (the committed views and the renewed sign-off record). No stage that had run was run again from a changed input, with one exception, stated here in full. Advanced first to cd61ae5, whose ECO scripts took the loaded stage from a variable, the clone started the ECO stage again. It was stopped in the extraction session, after that session had rewritten ``renamed.odb`` and ``routed.spef`` from the same routed database with the same script text, and before the repair. Commit 5485c72 put the ECO scripts back as they were, and the stage's input list was written back with their hashes, since the stopped run had stamped the changed script. ``make`` then found the ECO stage and its route up to date. ``make hold-trace`` of the ECO round ran on those two rewritten files.

ECO rounds
----------

``make hold-trace`` on the first ECO round (timed on the round's own SPEF, margin 8 ps):

.. code-block:: text

   group (first ECO round)                          served pins  buffers  slack (ps)  check skew (ps)  nominal skew (ps)
   clk register pairs parting at clk_lane_group_*           326      321        +6.0            +21.1               +5.6
   clk register pairs on one clock gate                      79       75        +6.7             +9.0               +3.5
   clk register pairs parting at clk_tap_*                   61       61        +6.8            +12.1               +0.3
   clk register pairs parting at clk_quadrant_*              37       37        +5.7            +18.7               +3.0
   clk register pairs parting at clk_lanes                   16       16        +6.9            +35.8              +15.4
   clk register pairs parting at clk_center                   7        7        +4.4            +35.1               +9.7
   cfg_clk paths                                             35       35        +4.9             +9.2               -0.4
   clk input ports                                           25       25        -2.2            +47.0              +10.2
   total                                                    586      577

Most of the round's buffers serve pins between 5 and 8 ps without them: the round's margin is 3 ps above the tree's. The trace session reads the constraints before the SPEF, so its budgets refer to a different register than the round's (``u_phase_align.differential_im[24]``), which moves the port rows by a few ps.

Each ECO route reroutes input port nets that its round did not touch. The net of ``pt_in_data[7]`` went from 14.1 fF (detailed route) to 9.1 fF after the first ECO route and 3.6 fF after the second, and ``pt_in_data[8]`` from 11.8 to 7.5 fF in the second, whose round had touched one net. Through the port's driving cell that took 5 to 9 ps off their hold paths at FF:

.. code-block:: text

   database after                   worst hold in the final report   sign-off hold
   first ECO route                  +0.0 ps (stage1_data[7])         -0.50 ps, pt_in_data[7] (signoff run --only slack)
   second ECO round, no guard       +0.4 ps (stage1_data[8])         not run
   second ECO round with guard      +8.0 ps (internal)               +7.97 ps

The second round (commit cd61ae5 and after) repairs what the first route moved, and its port guard (``flow/eco_port_guard.tcl``) gives every input-port hold path at FF 10 ps above the margin, the largest loss seen rounded up: 203 paths took a buffer, and 3 a second one. After the second route the worst input-port hold path has +10.3 ps at FF (``make boundary-report``), so that route again took up to about 8 ps from a guarded path. The guard holds what the routes take, at 206 buffers, and those are the buffers by which the cap is missed. A route that leaves the port nets alone would need none of them. That has not been found.

Power
-----

``make power-shares`` on the record run's ``power/instances.tsv`` (TT, workload run):

.. code-block:: text

   group          instances  internal switching   leakage     total   share
                                 (mW)      (mW)      (mW)      (mW)
   hold buffers       3,524     0.134     0.139     0.001     0.274    1.1%
   clock tree         2,512     3.491     1.856     0.011     5.357   22.4%
   SRAMs                 10         -         -         -     9.350   39.1%
   registers         10,867     3.528     0.354     0.031     3.912   16.4%
   other cells       64,625     2.123     2.773     0.120     5.016   21.0%
   total                                                     23.910

The clock tree here (the ``clk_*`` and ``clkbuf_*`` cells and the clock gates) equals sign-off's clock group, 5.357 mW. The first candidate drew 23.92 mW with 3,706 hold buffers (0.244 mW) and a clock tree of 5.40 mW. Most of the 0.41 mW saved against release 1.0 is in the clock network (0.35 mW: 648 pads against 885) and the 3,800 fewer cells.

Boundary figures that moved
---------------------------

``make boundary-report`` on the release build's final database and SPEF, one corner per session, against the figures that Interface, section Integration notes, gave for release 1.0 (ps):

.. code-block:: text

   figure                                         release 1.0              release 1.1
   clk registers at SS (min, mean, max)           362.2, 381.7, 420.9      346.3, 368.1, 422.1
   clk registers at FF (min, mean, max)           235.0, 249.3, 278.3      234.5, 244.6, 262.1
   clk port registers off the mean, SS / FF       18.9 / 19.6              28.6 / 14.4
   SRAM clock pins at SS (min, mean, max)         246.7, 279.9, 292.2      224.8, 280.1, 311.8
   SRAM clock pins at FF (min, mean, max)         164.8, 177.6, 183.5      156.9, 178.1, 192.2
   cfg_clk registers at SS / FF (mean)            110.4 / 67.7             107.7 / 65.9
   pt_in setup at SS / hold at FF                 +68.7 / +18.7            +111.2 / +10.3
   pt_out setup at SS / hold at FF                +84.1 / +77.1            +92.5 / +78.1
   sample bus setup / hold                        +106.4 / +23.6           +165.8 / +19.8
   irq setup / hold                               +364.3 / +57.9           +328.5 / +72.3
   register port in setup / hold                  +1,726.3 / +7.0          +1,719.1 / +18.4
   register port out setup / hold                 +1,910.0 / +19.7         +1,900.9 / +10.7
   scan in setup / hold                           +175.0 / +19.1           +206.4 / +18.3
   scan out setup / hold                          +283.3 / +42.7           +279.6 / +56.9

Both pass-through stages stay at the west, as in release 1.0 (R1-1): stage 1 registers lie at x 3.4 to 167.6 um and stage 2 at 5.2 to 169.2 um. The pin table (``make pin-table`` from the new abstract, doc/pins.rst) lists every pin in the same place and layer as before; only the obstructions changed, which now start at the south edge (y 0.000 um instead of 0.901 um). A parent timed against release 1.0's views must take the new insertion delays and margins above, and the late and early models.

DRC draws
---------

``make drc-draws`` could not run beside the sign-off runs without a race on the stage stamps, so the same commands ran directly: ``signoff run --only drc --seed N -j 3 --out build/signoff/drc-seedN`` for seeds 1 to 4, under ``nice``, beside the release run. Seeds 3 and 4 were stopped unfinished: the first ``--release`` run's routing check had been killed for memory (openroad exited with -9) while all four draws, CI and ``make signoff`` ran beside it, and the release run was started again with two draws. ``flow/drc_windows.py`` then counted the windows:

.. code-block:: text

   die 318.60 x 161.46 um, 32 x 17 = 544 windows
   full: pass, 109 windows (109 not drawn before), 0 violations, 36790 stock markers
   drc-seed1: pass, 109 windows (69 not drawn before), 0 violations, 33991 stock markers
   drc-seed2: pass, 109 windows (40 not drawn before), 0 violations, 36475 stock markers
   release2: pass, 109 windows (0 not drawn before), 0 violations, 36790 stock markers
   windows covered together: 218 of 544

Every draw passed with 0 markers in the judged rules. The release run draws the same windows as the ``make signoff`` run (same seed). Three distinct draws covered 218 of the 544 windows. The other 326 were not checked on the release 1.1 GDS. The issue's rule (draw until four draws in a row add fewer than five windows) was not reached: the last draw still added 40.

What failed or went unchecked
-----------------------------

- The hold-buffer cap of 3,500 is missed by 24 (section ECO rounds).
- The check skew of neighbouring lanes within a group is 21 to 23 ps at FF, not near 8 ps. The nominal skew fell to 5.6 to 6.8 ps; the rest is OCV on about 80 ps of gate and leaf tree on each side below the group buffer. Register groups other than the lanes (``clk_center``, quadrant and tap pairs) were not given shared branches.
- The lane shifts at the group boundaries (7 to 8 and 15 to 16) and two within a group (10 to 11, 20 to 21) still need hold buffers (-1.3 to -4.1 ps at FF without them).
- Release 1.0's hold-buffer power share was not measured (section Summary).
- Sign-off's clock skew over all corners is 75.8 ps, above the plan's 60 ps and release 1.0's 58.7 ps (the tree stage's SS figure is 54.9 ps); its cause was not traced.
- The global-route round and the second ECO round were not traced by ``make hold-trace``.
- The ECO routes reroute untouched input port nets; the port guard covers the largest loss seen (8.8 ps), not a bound.
- DRC has run on 218 of the 544 windows of the release 1.1 GDS (section DRC draws).
- Release 1.0's base build was not finished past the tree, so no release 1.0 power breakdown by instance exists.
