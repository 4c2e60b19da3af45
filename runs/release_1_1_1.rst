Release 1.1.1
=============

Release 1.1.1 makes the build repeat. Function, outline, pins, RTL and constraints are those of release 1.1. A clean rebuild of release 1.1's stage inputs left the release build at global route and ended ``make signoff`` with SIGNOFF FAIL at ``rebuilt`` (every timing model differed). The cause is the detailed placer's mirroring, which flipped a few different cells in runs of the tree stage from one database. Mirroring now runs in a session of its own that only reads the database. Two builds of one commit are then equal at all 18 stages. The release run of commit 883c6ff still failed ``rebuilt``, on the order of two pins' arcs that the model writer chose, and the views now sort them. The release run of commit 5f8dcea, one clean ``make signoff`` and ``signoff run --release`` on its database, signed release 1.1.1 off.

Summary
-------

.. code-block:: text

   figure                                   release 1.1           release 1.1.1         target
   clean make signoff of the release commit SIGNOFF FAIL (rebuilt)  SIGNOFF PASS (5f8dcea)
   signoff run --release                    SIGNOFF PASS          SIGNOFF PASS
   two builds of one commit, one machine    differ from global    equal at every stage
                                            route on              by digest (18 of 18 stages,
                                                                  three builds)
   hold buffers, all rounds                 3,524                 3,516                 at most 3,500 (missed by 16)
     tree / global route / ECO rounds       2,494 / 238 /         2,494 / 218 /
                                            577 + 9 + 206 guard   587 + 6 + 211 guard
   placed cells after the ECO rounds        81,528                81,523                at most 82,000
   setup at SS (sign-off)                   +14.2 ps              +5.0 ps               met
   hold at FF and in shift (sign-off)       +8.0 ps               +6.6 ps               met; ECO rounds' margin 8 ps
   power at TT, workload run                23.91 mW              23.91 mW              below 24.32 mW
     clock network / hold buffers           5.36 / 0.274 mW       5.35 / 0.277 mW
   clock skew / port-register skew          75.8 / 28.6 ps        78.0 / 25.6 ps        port skew at most 45.2 ps
   clock-pin slew at TT                     47.3 ps               44.7 ps               at most 60 ps
   static IR drop VDD / VSS                 0.87% / 1.95%         0.90% / 1.87%         3% per rail
   cell area / utilization                  11,388 um2 / 52.2%    11,388 um2 / 52.2%
   SLVT share                               7.1%                  7.1% (5,788 of 81,523) at most 35%
   abstract LEF                             -                     equal to release 1.1's

Release 1.1.1's figures are from the sign-off run of ``make signoff`` in the release run of 5f8dcea (section Release run). The release run of 883c6ff and the candidate build's ``signoff run --release`` gave the same figures but for the RTL simulation's runtime. Release 1.1's are from its release record. Release 1.1.1 equals, figure for figure, the clean rebuild of release 1.1's stage inputs that ended in SIGNOFF FAIL: global route 658,756 um, setup -6.8 ps (TNS -30.7 ps) and 218 hold buffers there, +20.1 ps after the detailed route, 587, 6 and 211 hold buffers in the ECO rounds, +5.0 ps and +6.6 ps at sign-off. This suggests that the new mirroring session flips the cells as that rebuild's tree happened to; that rebuild's databases are not on this machine.

.. image:: release_1_1_1.png
   :alt: Routed release 1.1.1 block, 318.6 x 161.5 um die: cell outlines, M5 wires, and the SRAMs' placement blockages in red (flow/picture.py on the candidate build's final DEF)

Cause
-----

Every build below ran on one machine (15 cores, AMD EPYC, 47 GB), at the stages' pinned thread counts, and was compared with ``make digest-compare`` (flow/stage_digest.py, flow/digest_compare.py): the instances (name, master, place, orientation, status), connectivity, signal wires (raw encoding), global-route guides, supply wires, block pins and preferred pin access points of each stage's database, each hashed in the database's order, and the stage report without its runtime line. A stage is compared only where both builds ran it from the same input hashes, leaving out the database files of earlier stages, which their own stage's comparison judges.

Up to the scan stitch, three builds agree to the byte: the build in the working clone (stages up to the tree from commit 04bce7f, whose stage inputs equal release 1.1's), a clean clone of f8cafa2 and a clean clone of 16d1049 under ``env -i`` with an empty HOME (both with the same stage inputs). Every database file from floorplan to scan stitch has one SHA-256 in all three.

The tree stage is the first to differ. The working clone's and the clean clone's tree databases differ in the orientation of two cells, ``clk_pad_758`` (R180 against MX) and ``hold9688`` (MX against R180), with every place, name and connection equal and equal stage reports. Two more runs of the tree stage from the working clone's scan-stitch database, each writing its database just before and just after ``optimize_mirroring``, gave byte-equal databases before mirroring and three cells mirrored differently after it (``_106903_`` MY against R0, and the two above). The tool's own lines:

.. code-block:: text

   run 1   [INFO DPL-0020] Mirrored 23211 instances
           [INFO DPL-0022] HPWL after           478429.5 u
   run 2   [INFO DPL-0020] Mirrored 23210 instances
           [INFO DPL-0022] HPWL after           478429.7 u

So the mirroring step gives different answers on byte-equal databases: its result depends on the session's state, not only on the database. The likely state is memory layout, since the placer's mirroring keeps nets in containers keyed by pointer, and in the tree stage the addresses of cells and nets depend on which thread created them during the tree and its repair; this was inferred from the tool's public source and not traced in the installed binary. In sessions that only read a database the result repeats: ``optimize_mirroring`` in fresh sessions on one database, three at eight threads and one at one thread, gave one result. A flipped cell moves its pins by up to a cell width, so global route and everything after can take other paths; the rebuild of release 1.1 left the release build at global route with the tree's figures unchanged, as a flip that stays does. That rebuild's databases are not on this machine, so which cells it flipped is not known; the mechanism is the one shown here.

The other candidates were run and did not show:

- Global route (with its repair and incremental route) from one tree database: four runs, two of them with a probe after each command, two at a time beside each other (32 threads on 15 cores), agree in every part of the digest, in the report and at every probe. They also equal release 1.1's build: 658,752 um (``[INFO GRT-0018] Total wirelength: 658752 um``), 238 hold buffers (``[INFO RSZ-0032] Inserted 238 hold buffers.``), setup -2.2 ps (TNS -4.0 ps), hold -3.5 ps. The clean clone's global route, from its tree with two other flips, equalled the working clone's in every part too: the stage's legalization had put both cells back.
- Detailed route, from two global-route databases that are equal in every part but differ in their bytes: equal in every part (82,503 routed nets) and in the report (setup +33.5 ps, release 1.1's figure), at 1,899 and 1,599 s.
- The first ECO round after that route reported release 1.1's figures: setup +14.2 ps, hold -14.8 ps.
- The stages' own scripts take no order from a hash: the Tcl dictionaries and arrays that they walk keep the order of insertion or are sorted, and no Python script runs inside a stage.

The global-route database files themselves differ in their bytes between runs that agree in every part, from the first global route on. Pin access alone, run twice from the tree database, gave byte-equal files, and running the stage's repair and incremental route at one thread did not remove the difference, so the command that orders those objects differently was not found. The comparison therefore judges the parts, and prints a differing file as a note.

Fix
---

``optimize_mirroring`` in the detailed-placement, scan-stitch and tree stages is replaced by ``mirror_cells`` (flow/mirror_cells.tcl): the stage writes its database, a one-thread session reads it and mirrors (flow/mirror.tcl), and the stage applies the orientations that session found, checking that it lists every cell. Both files are inputs of the three stages. Placement and legalization are unchanged.

Two runs of the new tree stage from one scan-stitch database, one in the build and one beside it, wrote byte-equal databases (SHA-256 8a78d903...). The new detailed-placement and scan-stitch stages gave the same databases as the old ones, to the byte, so the change shows first in the tree, where the in-session mirroring had depended on the threads.

Two builds
----------

Build C is the working clone's: its stages up to repair were built from stage inputs equal to release 1.1's, and from detailed placement on from commit 2532eb9's (the stage input hashes of every stage equal those of the release commit 883c6ff, which adds only views, scripts outside the stages and records). Build D is a clean clone of 2532eb9 under ``env -i`` with an empty HOME, built to global route beside C. The release build is the clean clone of 883c6ff (section Release run). ``make digest-compare`` between C and D:

.. code-block:: text

   synth          equal
   floorplan      equal        (and pins, tapcell, pdn, scan_swap, place, repair)
   detail_place   equal
   scan_stitch    equal
   cts            equal
   route_global   equal
                  database files differ in their bytes (object order; see flow/stage_digest.py)

The release run of 883c6ff (section Release run) against build C, with ``make digest-compare``: all 18 stages equal, from synthesis to the final stage; from global route on each stage's database files differ in their bytes only.

The comparison judges the parts, as section Cause says; from global route on, each stage's database file differs in its bytes while every part agrees. That item is listed:

- tool: OpenROAD's global-route stage writes databases that differ in their bytes between runs from one database whose instances, connectivity, guides, wires, pins and access points all agree. Pin access alone repeats to the byte, and the stage's repair and incremental route at one thread did not remove the difference; the command was not found. The digest compares the parts, not the file.

The comparison was seen to fail: ``tests/digest_selftest.sh cts`` (and ``place``, as ``make ci`` runs it) moves one flip-flop of a copy of the stage's database by one site and expects ``digest-compare`` to fail, and an unchanged copy to pass; a digest written before the access-point part existed, and a stage list with an extra input line, each failed it too.

Hold margin
-----------

The ECO rounds repair hold to 8 ps at FF. Release 1.1.1, like the rebuild, ends with 6.6 ps in the final stage's report and at sign-off, on one path: the scan link from ``u_correlator.g_lane[10].u_lane.shift_in[35]_flop`` to ``u_correlator.g_lane[7].u_lane.tap_bits[25]_flop/SI``. ``make hold-loss`` times, in one FF session each, the endpoints below 8 ps after the final stage's extraction and the same endpoints on the second round's database with the SPEF that it repaired on:

.. code-block:: text

   hold endpoints below 8.0 ps at FF after the route: 4

   u_correlator.g_lane[7].u_lane.tap_bits[25]_flop/SI: +9.49 ps before the route, +6.57 ps after (-2.92 ps)
     clk_center_n: 37.63 to 37.35 fF (-0.28), not touched by the round
     clk_lane_group_1_n: 33.02 to 32.57 fF (-0.45), not touched by the round
     clknet_0_u_correlator.g_lane[9].u_lane.shift_clk: 11.68 to 11.26 fF (-0.42), not touched by the round
     u_correlator.g_lane[10].u_lane.shift_in[35]: 3.47 to 2.53 fF (-0.94), not touched by the round

   u_correlator.g_lane[10].u_lane.shift_in[70]_flop/D: +8.07 ps before the route, +7.72 ps after (-0.35 ps)
   u_correlator.g_lane[16].u_lane.tap_bits[109]_flop/D: +8.21 ps before the route, +7.93 ps after (-0.28 ps)
   u_correlator.g_lane[18].u_lane.tap_bits[6]_flop/D: +8.05 ps before the route, +7.98 ps after (-0.07 ps)

   nets that the round did not touch, whose capacitance moved by 0.5 fF or more: 55 (39 lighter, 16 heavier)

So the second round left the path at +9.5 ps, above its margin, and the second ECO route took 2.9 ps from it by rerouting nets that the round had not touched: the scan link's own net lost 0.94 fF, which makes the data arrive earlier, and the launching lane's clock branch lost 0.42 fF, which makes the launch earlier still, while the common trunk nets lost less. The port guard covers only input-port paths, so it does not reach a lane-to-lane scan link. The first round's route took 7.3 ps from ``u_passthru.stage1_data[7]_flop/D`` the same way (``pt_in_data[7]`` 14.36 to 9.43 fF, ``make hold-loss LOSS_ROUND=eco``), which the second round then repaired.

The round's own list of touched nets (``touched.txt``) was empty in the second round although 216 nets had lost their wires: the resizer removes the wires of the nets that it changes before the round looks for them, so ``make hold-loss`` counts a net as touched when it has no wires in the round's database. The route's loss is traced and recorded here. It is not fixed in this release: a fix (a guard on every hold path that the route can reach, or a third round after the second route) changes the ECO stages and so needs two new builds, which this release did not have time for. It stays open.

Release run
-----------

A clean clone of commit 883c6ff with an empty build folder, under ``env -i`` with an empty HOME and the locked limits beside it, ran ``make signoff`` once, in 2 h 16 min. Every stage equals build C's (section Two builds). ``gds``, ``views``, ``views-check``, ``scan-shift``, ``reset-xcheck``, ``layout-check`` and ``slvt-check`` passed, and the sign-off run passed 29 checks with four not applicable, and failed one:

.. code-block:: text

   FAIL  rebuilt      1 of 5 items passed, 1 s
         fail views/ssbs_ss_late.lib: 10 entries differ from build/ssbs/views/ssbs_ss_late.lib:
              ssbs/rst_n/timing/related_pin (clk against cfg_clk),
              ssbs/rst_n/timing/rise_constraint/values (-300.86865 against -30.08896), ...
   SIGNOFF FAIL ssbs (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults

The abstract was equal. Each model differed only in the order of the two timing groups of ``rst_n`` and of ``scan_en``, one against ``clk`` and one against ``cfg_clk``: ``write_timing_model`` wrote them in another order from final databases that are equal by digest. ``flow/views.tcl`` now sorts the timing groups of each pin by their text (commit da77cb8). ``make views`` with it on both builds' final databases gave equal files (the abstract and all four models byte-equal), and those views are committed (commit 78543fe). ``make views``' own read-back and ``make views-check`` pass with the sorted models on the candidate build's final database. So release 1.1.1 needed one more release run, of the commit with those views.

- tool: OpenSTA's ``write_timing_model`` orders the arcs of a pin with two related clocks differently between runs on equal databases; the views sort them.

Release run of 5f8dcea
~~~~~~~~~~~~~~~~~~~~~~

A clean clone of commit 5f8dcea (the sorted views of 78543fe, with records and documents after it) with an empty build folder, under ``env -i`` with an empty HOME and the locked limits beside it, ran ``make signoff`` once, from 07:42 to 10:22 (2 h 40 min, of which about 20 minutes were spent waiting for the route lock while another session routed). The clone was not advanced during the run. Every step passed:

.. code-block:: text

   SIGNOFF PASS ssbs: 30 passed; not applicable: frozen, antenna, levels, faults
   SCAN SHIFT PASS
   RESET XCHECK PASS
   FLOORPLAN CHECK PASSED: 15 of 15 items hold
   SLVT CHECK PASS: 5788 of 81523 cells are SLVT (7.1%, at most 35%) in build/ssbs/final/ssbs.odb
   make signoff: every step passed

``signoff run signoff/ssbs.toml --release --out build/signoff/release`` on its database then ended ``SIGNOFF PASS ssbs: 30 passed; not applicable: frozen, antenna, levels, faults``, with ``record`` passing against release 1.1's record. ``--release`` and ``--record`` cannot be given together, so ``signoff run signoff/ssbs.toml --record`` then ran on the same database (SIGNOFF PASS, 29 passed with ``record`` not applicable) and renewed ``runs/signoff.csv`` with release 1.1.1's figures: setup slack 5.043 ps, hold slack 6.573 ps, power 23.9065 mW, wire length 531,870 um, cell area 11,388.2 um2, 58,541 timed endpoints.

Its build against the release run of 883c6ff, with ``make digest-compare``: 18 of 18 stages equal, from synthesis to the final stage, with the database files differing in their bytes from global route on. Against the candidate build (C): 18 of 18 stages equal. The final DEF and netlist are byte-equal to those of 883c6ff's run, the SPEF differs only in its ``*DATE`` line, all five committed views equal the built ones byte for byte, and KLayout's ``strmcmp`` finds the GDS files of the two release runs, and of the candidate build, equal (the files differ in their bytes, which hold the time they were written). The figures equal those of 883c6ff's run but for the RTL simulation's runtime.

The per-stage digest of this build is committed as ``eco/base_digest.tsv``, against which the ECO of release 1.2 checks its base.

What failed or went unchecked
-----------------------------

- The release run of 883c6ff failed ``rebuilt`` on the order of two pins' arcs in the models. The views now sort them, and the release run of 5f8dcea passed.
- Release 1.1 as published cannot be rebuilt from its commit; it is superseded.
- The ECO rounds' 8 ps hold margin is missed by 1.4 ps at sign-off (6.6 ps, met against the 8 ps uncertainty); traced above, not fixed.
- The hold-buffer cap is missed by 16 (3,516 against 3,500).
- The database files of two builds differ in their bytes from global route on, and ``write_timing_model`` orders two pins' arcs differently between builds (the ``tool:`` items above; the views sort the arcs).
- The mechanism was shown on this machine. The rebuild of release 1.1 ran on an earlier machine of the same kind, whose databases are gone; that its tree flipped as the new session does is inferred from its figures, which release 1.1.1 repeats exactly.
- The mirroring's dependence on memory layout is inferred from the tool's public source, not traced in the installed binary.
- Only one machine kind is available, so builds on two kinds were not compared.
- DRC ran on 109 of the 544 windows (one draw); no further draws were run for this release.
