Release 1.1, work in progress
=============================

Release 1.1 changes the clock tree, the scan order and the hand-off views of release 1.0 to recover the hold buffers that the tree causes. Outline, pins, macros, RTL and constraints are those of release 1.0. The stages up to detailed placement are unchanged, so a fresh build of release 1.0's commit up to the tree (the base build, e172bfb) serves as the reference, and its tree stage gives the same 4,810 hold buffers as the sixth pass.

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

Release candidate tree
----------------------

The release candidate is a ``make signoff`` in a clean clone of commit cb2ced3 with an empty build folder, under ``env -i`` with an empty HOME and the locked limits beside the clone. Its tree stage stopped at the new lane-to-lane report, which took every pair of neighbouring lanes to have a timed path. Lanes 8 and 9 have none once the scan links between them are gone. Commit ed70d71 lists such a pair as having no path, and the clone was advanced to it and the tree stage run again from the same scan-stitch database (``make route_global``, tree at eight threads). The stages up to the scan stitch ran from cb2ced3, whose stage inputs up to there equal ed70d71's.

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

Not run
-------

- No release 1.1 database has been routed in detail, so the ECO round, placed cells after it, power on the workload run, IR drop and sign-off have not been measured on it.
- ``make views`` and ``make views-check`` ran only on a tree-stage database (placement parasitics), not on a final database, and ``views/`` still holds release 1.0's abstract and models.
- ``make boundary-report`` has not run on a release 1.1 final database, so the boundary figures that the parent timed against (insertion delays, port hold margins, pin table) have not been measured again.
- No DRC draw ran on a release 1.1 GDS.
