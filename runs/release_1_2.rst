Release 1.2
===========

Release 1.2 adds an error interrupt: ``IRQ_STATUS.ERROR`` is set by every overrun, early strobe and window strobe, ``IRQ_ENABLE.ERROR`` lets it raise ``irq``, and nothing else changes (Interface, section Error interrupt). It is made as an ECO on release 1.1.1's routed database. The frozen design keeps its RTL, constraints, testbench and stage scripts, and make rebuilds it. The change is two patches in ``eco/`` that make applies to a copy, and ECO stages that add 24 cells to the frozen final database and route only the nets that they touch (55 in the second layout). No base cell moved, and every other net kept its wires exactly.

The first ECO layout was built on the candidate build of release 1.1.1 (build C in runs/release_1_1_1.rst), whose 18 stages equal the release build's by digest, and failed sign-off on three LVS shorts (section First ECO layout). The second was built by ``make signoff`` at commit 8b602d9 in this checkout, from an empty build folder on a machine that had replaced the earlier one (section Second ECO layout); the figures in the summary are the second's. Release 1.2 is not released: its release run, one clean ``make signoff`` of one commit that rebuilds and signs off both configurations followed by ``signoff run signoff/ssbs_eco1.toml --release``, has not been run.

.. image:: release_1_2.png
   :alt: ECO layout, 318.6 x 161.5 um die: cell outlines, M5 wires and the SRAMs' placement blockages, with the 24 cells of the patch marked in green above bank 5 (flow/picture.py with PICTURE_MARKS=build/eco1/drc/targets.txt on the second ECO layout's final DEF)

Summary
-------

.. code-block:: text

   figure                               base (release 1.1.1)   release 1.2 ECO          target
   cells added / removed / resized      -                      24 / 0 / 0               at most 100
   base cells moved                     -                      0                        0
   nets routed / untouched rerouted     -                      55 / 0                   0 untouched
   setup at SS, whole design            +5.0 ps                +5.0 ps                  met
   hold at FF, whole design             +6.6 ps                +6.6 ps                  met
   new paths, hold at FF (extracted)    -                      +13.7 ps at least        8 ps
   hold buffers                         3,516                  3,516 + 1 on a new path  base + new paths
   scan chains                          678 to 679 flops       678 to 679 flops         within one
   router markers                       0                      0
   power at TT, workload run            23.906 mW              23.911 mW                within 0.1 mW
   boundary figures other than irq      -                      missed on 2 model pins   within 0.5 ps
   sign-off                             SIGNOFF PASS           SIGNOFF PASS (not a release run)

Base check
----------

``make eco1-base-check`` runs before the patch. It compares each stage's digest with ``eco/base_digest.tsv``, which was written from the release build of release 1.1.1 (every part of the digest but the database file's bytes, and each stage report without its runtime), and it needs the frozen design's own sign-off to have passed and its views to equal the committed ones. On the candidate build:

.. code-block:: text

   18 of 18 stages equal to the release build
   frozen design sign-off: PASS
   views/ssbs.lef equal
   ...
   views/ssbs_ff_early.lib equal

In this checkout's build of commit 8b602d9, on the replaced machine, the check printed the same lines: all 18 stages equal to the release build of release 1.1.1, which ran on the earlier machine, so the build also repeats across two machines of one kind.

It was seen to fail on a changed base twice. ``tests/base_check_selftest.sh`` (in ``make ci``) moves one flip-flop of a copy of a stage database by one site and the check reports ``instances differ``. With the sign-off report of the release run of 883c6ff, which failed ``rebuilt``, it stopped with ``frozen design sign-off: FAIL``.

Patch
-----

``eco/patch.tcl`` finds every object by query: the registers by name, the reset of the register block by tracing the next-state logic of ``done`` and the read data back to the reset synchronizer, and the clock as the leaf that clocks ``u_regs.done_flop``. It adds two ``SDFHx1`` scan flops (``u_regs.irq_error_flop`` and ``u_regs.irq_error_enable_flop``) and 21 gates, places each on free sites beside the register block's cells, removing 108 fillers there, and legalizes only the new cells with every other cell locked. Every base cell kept its master, place and orientation.

- Clock (R2-1): the new flops hang on ``clknet_1_0__leaf_clk_free_5_2_9``, driven by ``clkbuf_1_0__f_clk_free_5_2_9`` (``BUFx12``), which the stage traces through buffers to the ``clk`` port with no clock gate on the way. Told to take the leaf of ``g_bank[8].u_bank.word[68]_flop``, it stopped with ``[ERROR FLW-0202] clock net clknet_4_12__leaf_g_bank\[8\].u_bank.u_word_gate.gated_clk of g_bank\[8\].u_bank.word\[68\]_flop is gated by g_bank\[8\].u_bank.u_word_gate.u_icg (ICGx1_ASAP7_75t_L)``.
- Scan: chains 0 to 10 held 679 flops and 11 to 15 held 678, so the two flops go into the nearest of chains 11 to 15. ``u_regs.irq_error_flop`` went into chain 13 between ``acc_addr[3]_flop`` and ``seg_count[15]_flop``, and ``u_regs.irq_error_enable_flop`` into chain 14 between ``rank_list[220]_flop`` and ``rank_list[252]_flop``. Forced into one chain, the stage stopped with ``[ERROR FLW-0206] the chains are 678 to 680 flops long, more than one apart``.
- Repair: every base cell and net is dont_touch during ``repair_design`` and ``repair_timing -setup``, which then changed nothing. ``repair_timing -hold`` gives up at the first endpoint that it cannot mend, a dont_touch base endpoint between 6.6 and 12 ps, so the stage puts a delay cell by hand in front of each new endpoint below 12 ps at FF. One was needed (``eco1_hold_0_cell11424``, ``HB1xp67``, on ``seg_count[15]_flop/SI``).
- Touched nets: the 49 nets whose pins changed lost their wires, among them the clock leaf, the register block's two reset nets, its local scan-enable net and the twelve address bits. Two runs of the stage gave byte-equal databases.

After the stage, on estimated wires for the touched nets and the base SPEF for all others, the new paths had +68.3 ps of setup at SS (``acc_rdata[1]_flop/D``) and +12.8 ps of hold at FF (``seg_count[15]_flop/SI``) in ``func``, and the same hold in ``shift``.

Route
-----

Release 1.1's ECO routes rerouted nets that their rounds had not touched. ``eco/wire_check.py`` found 8 such nets in each of build C's two ECO routes, four clock trunks (``clk_root_n``, ``clk_spine_n``, ``clk_center_n``, ``clk_lanes_n``) among them. The detailed router may rip up any net that has guides and is not fixed near a marker, and after its second iteration it repairs by ripping up old nets too. ``global_route -end_incremental`` leaves guides on every net (83,073 of 83,075 in build C's first round), so every net near a marker could move. The router takes a net as fixed only from the wire type of the wire's own paths, so ``eco/route.tcl`` rewrites every kept net's wire, path for path, as ``FIXED`` before the route and as ``ROUTED`` after it.

DRT-1231 (a pin without access point) comes from the same search and repair. A worker takes in every pin that a segment end without extension or a via of a net in its box lands on, and then needs one of that pin's access points inside the box. The router splits segments at its worker boxes, which lie on the gcell lines (570 nm apart), and writes the inner piece without extension. Where such a split lies on the net's own pin shape and a later worker's edge falls between it and the access point, the route stops. In build C, 10 split ends lay on ``SDFHx1`` pin shapes (``SE``, ``SI``, ``D``) and 8 of them exactly on a gcell line, for example on ``net7255`` at ``u_correlator.g_lane\[4\].u_lane.tap_bits\[32\]_flop/SE`` (pieces ending and starting at x = 21.090 um = 37 x 0.570 um, access point at 21.069 um). The recorded failures were of the same kind (a joint at 45.030 um = 79 x 0.570 um). ``eco/route.tcl`` joins collinear pieces that meet on their net's own pin into one segment of the same metal before the route. The stage has no fallback to a full route: it fails if the router stops, leaves a marker or leaves a touched net unrouted.

On the patched database:

.. code-block:: text

   nets routed             49 (49 listed by the patch)
   nets kept as FIXED      83265
   splits on pins joined   12 in 9 nets
   router runtime          1428 s
   router peak memory      32.8 GB
   markers left            0
   touched nets unrouted   0
   kept nets rewritten     0

``make eco1-wires`` compares each signal net's metal and vias (as a union of shapes per layer) between the frozen final database and the ECO's routed one:

.. code-block:: text

   new nets                   24
   kept exactly               83265
   rerouted, touched          25
   rerouted, not touched      0
   wires lost, not touched    0
   removed, not touched       0
   touched or new, unrouted   0
   PASS

The check failed on build C's old ECO routes (8 untouched nets each), on a routed result with ``pt_in_data[7]`` lengthened by 1 nm (``rerouted, not touched: pt_in_data[7]``), and on one with an untouched and a touched net's wires removed.

Second round
------------

``eco/round2.tcl`` extracts the routed ECO database and times the new paths. Every one met setup and the 8 ps hold margin, so the round changed nothing and the second route passed the database on:

.. code-block:: text

   u_regs.irq_error_flop/D              setup   444.2 ps  hold   29.4 ps
   u_regs.irq_error_flop/SI             setup   721.8 ps  hold   24.4 ps
   u_regs.irq_error_enable_flop/D       setup   417.6 ps  hold   40.2 ps
   u_regs.irq_error_enable_flop/SI      setup   718.6 ps  hold   23.1 ps
   irq_flop/D                           setup   386.4 ps  hold   36.5 ps
   acc_rdata\[1\]_flop/D                setup   102.1 ps  hold   71.4 ps
   seg_count\[15\]_flop/SI              setup   740.8 ps  hold   13.6 ps
   rank_list\[252\]_flop/SI             setup   733.6 ps  hold   16.0 ps
   whole design: setup 5.0 ps at SS, hold 6.6 ps at FF

The first run of the round wrote its empty list of touched nets as a single newline, which started a second route with nothing to route. It was stopped, and the list is now written as an empty file.

First ECO layout
----------------

The ECO's final stage, GDS and views ran on the routed result, and ``make eco1-signoff`` (``signoff run signoff/ssbs_eco1.toml``) ended in SIGNOFF FAIL with 27 checks passed:

.. code-block:: text

   FAIL  frozen       5 of 6 items passed
         fail listed: 1 frozen.except names that match no change: FILLER*
   FAIL  lvs          6 of 7 items passed
         fail shorts: 3 shorts: _037412_ to the inside of u_regs.irq_error_flop, _000007_ to eco1_error_next
              to eco1_hold_011423, net8835 to the inside of u_regs.irq_error_enable_flop
   FAIL  routing      3 of 7 items passed
         fail rules/Short/M2: 5 ..., rules/Metal_Spacing/M2: 1 and rules/Lef58EolKeepOut/M2: 3
              (g_bank[0].u_bank.metric_value[11] and net7493 at 203.895 106.425 um)
   ERROR record       runs/signoff.csv has no row for ssbs_eco1
   SIGNOFF FAIL ssbs_eco1 (not signed off): 27 passed; failed: frozen, routing, lvs, record

Everything else passed, among it ``equiv`` (the ECO netlist against the resynthesized patched RTL), ``rtl``, ``gatesim``, bench, coverage (99.2% of lines, 98.7% of branches) and mutants (90% overall, 90% in control logic) of the patched copy, ``rebuilt`` with the ECO's views, every timing check, and the goals: 24 cells added, none removed, resized or moved. Setup at SS was +5.04 ps and hold at FF +6.57 ps over the whole design, power 23.911 mW at TT against the base's 23.906 mW, and the clock skew 78.1 ps.

The shorts are the patch's. Its cells went onto sites that held only fill, but the detailed router of the frozen design had drawn M1 and M2 of base nets over those sites, and ``SDFHx1`` carries M2 of its own. Those base wires were kept as ``FIXED``, and the router does not check one fixed shape against another, so it reported 0 markers. The three shorting nets and the net that crowded the rerouted scan enable were base nets that the patch had not listed. ``eco/patch_clear.py`` now follows the patch stage: every base net whose M1, V1 or M2 overlaps, or comes within 20 nm of, a new cell's pins or obstructions on the same layer loses its wires and joins the touched list, keeping its guides for the route. On the same patched database it found six: ``_000007_``, ``_001485_``, ``_037405_``, ``_037412_``, ``g_bank[0].u_bank.metric_value[11]`` and ``net8835``, which include every net of the failures above. The ``[frozen]`` table no longer names fill, which the check does not compare.

Second ECO layout
-----------------

``make signoff`` at commit 8b602d9 built the frozen design from an empty build folder (SIGNOFF PASS, 30 checks passed), the base check passed, and the ECO stages ran on its final database at their pinned thread counts (patch 4, route 8).

The patch added the same 24 cells as in the first layout, stitched them into the same chain positions (section Patch) and put its hold cell on the same endpoint, with +12.8 ps of hold at FF before the route. ``eco/patch_clear.py`` then took the wires of six base nets that crowd the new cells, the six found before, and added them to the touched list:

.. code-block:: text

   patch_clear: _000007_ displaced by u_regs.irq_error_flop
   patch_clear: _001485_ displaced by u_regs.irq_error_enable_flop
   patch_clear: _037405_ displaced by u_regs.irq_error_flop
   patch_clear: _037412_ displaced by u_regs.irq_error_flop
   patch_clear: g_bank\[0\].u_bank.metric_value\[11\] displaced by u_regs.irq_error_enable_flop
   patch_clear: net8835 displaced by u_regs.irq_error_enable_flop
   patch_clear: 24 new cells, 6 base nets lose their wires

Route and wire check:

.. code-block:: text

   nets routed             55 (55 listed by the patch)
   nets kept as FIXED      83259
   splits on pins joined   12 in 9 nets
   router runtime          1742 s
   router peak memory      33.0 GB
   markers left            0

   new nets                   24
   kept exactly               83259
   rerouted, touched          31
   rerouted, not touched      0
   wires lost, not touched    0
   touched or new, unrouted   0
   PASS

The second round found every new path above 8 ps of hold (lowest ``seg_count[15]_flop/SI`` at +13.7 ps, ``rank_list[252]_flop/SI`` at +15.7 ps) and changed nothing, so the second route passed the database on. The final stage reports setup +5.0 ps at SS and hold +6.6 ps at FF over the whole design, as the base.

``make eco1-signoff`` (``signoff run signoff/ssbs_eco1.toml``) on the second layout:

.. code-block:: text

   PASS  frozen       5 of 5 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      5 of 5 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        5 of 5 items passed
   ERROR record       0 of 1 items passed
   SIGNOFF FAIL ssbs_eco1 (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults

Every check passed but ``record``, since ``runs/signoff.csv`` had no rows for ``ssbs_eco1``: the three shorts and the M2 faults of the first layout are gone, and ``frozen`` passes without excepting fill. Figures from that run against the frozen design's sign-off in the same build:

.. code-block:: text

   figure                          frozen design     ECO
   setup at SS                     +5.04 ps          +5.04 ps
   hold at FF (func and shift)     +6.57 ps          +6.57 ps
   power at TT, workload run       23.906 mW         23.911 mW
   clock skew                      78.0 ps           78.2 ps
   port skew                       25.6 ps           25.6 ps
   placed cells                    81,523            81,547
   registers                       10,865            10,867
   cell area                       11,388.2 um2      11,391.0 um2
   wire length                     531,870 um        532,339 um
   IR drop, VSS                    1.87%             1.87%
   cells added / changed / moved   -                 24 / 24 / 0
   nets rerouted                   -                 55

``signoff run signoff/ssbs_eco1.toml --record`` on the same database then wrote 15 figures of ``ssbs_eco1`` to ``runs/signoff.csv`` and ended:

.. code-block:: text

   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ssbs_eco1: 30 passed; not applicable: antenna, levels, faults, record

That is the ECO configuration signed off on this build, not a release: the record's rows come from a working build and the release run is still to run (section What failed or went unchecked).

Boundary
--------

``make eco1-boundary-report`` runs the frozen design's boundary report on the ECO's final database at SS and FF and compares it with the base's (``eco/boundary_compare.py``, 0.5 ps, the interrupt row excepted). On the second layout it passed; every row is equal or within 0.4 ps, the interrupt row changed by the ECO:

.. code-block:: text

   SS clk       registers            345.1 367.6 423.1 -> 345.1 367.6 423.3   within limit
   SS interrupt                            329.6 166.8 -> 329.6 167.2          changed by the ECO
   SS pass-through in                       95.2 44.6 -> 94.9 44.4             within limit
   SS scan out                             281.3 137.6 -> 281.6 137.9          within limit
   FF interrupt                             428.3 73.6 -> 428.4 73.9           changed by the ECO
   FF scan out                              381.4 57.9 -> 381.7 58.3           within limit
   BOUNDARY COMPARE PASS: limit 0.5 ps, interrupt row excepted

On the first layout the same comparison failed: the FF port slacks moved by about 1 ps, because the constraints' budget reference, the register nearest the mean clock arrival, changed from ``u_phase_align.delayed_i[1]`` to ``g_lane[2].product_i[7]``. On the second layout the port rows equal the base's. Why the two layouts differ there was not traced; the second reroutes six more base nets around the new cells.

The report gives each group's range, not each pin. The timing models compare pin by pin, and there two ports are off by more than 0.5 ps (largest difference over each pin's tables, committed release 1.2 views against release 1.1.1's, by a script run by hand):

.. code-block:: text

   model       worst pin       difference   next
   ss_late     scan_out[13]    9.10 ps      scan_in[14] 0.69 ps, irq 0.22 ps
   ss_early    scan_out[13]    8.47 ps      scan_in[14] 0.69 ps, irq 0.22 ps
   ff_late     scan_out[13]    4.70 ps      scan_in[14] 0.30 ps, irq 0.13 ps
   ff_early    scan_out[13]    4.38 ps      scan_in[14] 0.30 ps, irq 0.13 ps

Every other pin is within 0.17 ps. ``scan_out[13]`` is driven through ``_126672_`` (``BUFx2``) by ``acc_addr[8]_flop``, the last flop of chain 13, whose output net the patch's address decode also loads; the net is touched, so it lost its wires and was routed again to reach ``eco1_address_high_cell``. ``scan_in[14]`` reaches the first flop of chain 14, ``rank_list[26]_flop``, through two hold cells; that flop is on ``clknet_1_0__leaf_clk_free_5_2_15``, a neighbour by name of the touched leaf ``clknet_1_0__leaf_clk_free_5_2_9``, so its clock arrival likely moved with the leaf's two added loads (inferred from the names, not traced). The target "boundary figures other than irq within 0.5 ps" is therefore missed on these two ports in the views, in both layouts. A fix for the first, not built: take the decode's ``acc_addr[8]`` from the base inverter ``_101756_`` that the flop already drives, so that the chain's last net keeps its pins and wires.

DRC windows
-----------

The sign-off deck draws a fifth of the die's 544 windows of 10 um per seed. ``eco/drc_targets.py`` lists the boxes of the 24 new cells and of every wire and via of the 55 touched nets on the ECO's final database (2,183 boxes), which fall in 33 windows. Seeds 1 to 4 ran by hand beside the sign-off run, each with ``signoff run signoff/ssbs_eco1.toml --only drc --seed N -j 2`` in its own folder, and ``eco/drc_cover.py`` counted the windows:

.. code-block:: text

   33 of 544 windows hold a new cell or a touched wire
   full: pass, 0 violations, 7 more ECO windows drawn, 7 of 33 so far
   drc-seed1: pass, 0 violations, 6 more ECO windows drawn, 13 of 33 so far
   drc-seed2: pass, 0 violations, 4 more ECO windows drawn, 17 of 33 so far
   drc-seed3: pass, 0 violations, 1 more ECO windows drawn, 18 of 33 so far
   drc-seed4: pass, 0 violations, 0 more ECO windows drawn, 18 of 33 so far
   drc-seed5: pass, 0 violations, 0 more ECO windows drawn, 18 of 33 so far
   drc-seed6: pass, 0 violations, 0 more ECO windows drawn, 18 of 33 so far
   drc-seed7: pass, 0 violations, 2 more ECO windows drawn, 20 of 33 so far
   drc-seed8: pass, 0 violations, 1 more ECO windows drawn, 21 of 33 so far
   DRC COVER FAIL: 21 of 33 ECO windows drawn

Seeds 5 to 8 ran the same way, beside the record run and a CI run. Each draw took about 43 minutes with other runs beside it. Nine of the 24 draws have run; the other 15 were not run in the time left. The 12 windows not drawn lie at x 179 to 239 um, y 123 to 152 um, north of the patch, where the touched address and reset nets run; two of them, (21, 13) and (22, 13), hold new cells. ``make eco1-drc-draws`` is written to reuse a seed whose report is newer than the GDS and go on from seed 9; it has not been run since that change.

Clock skew of the base
----------------------

Sign-off's clock skew of the base is 78.0 ps at SS, against 54.9 ps at the tree stage and the plan's 60 ps. It is the spread of the clock arrivals at all register clock pins, and one sink sets its top: the lockup latch ``scan_lockup_15_0`` (``DLLx1``, a negative-level latch) at 423.1 ps. The nine flip-flops on its own leaf (``clknet_1_1__leaf_clk_free_6_3_2``) arrive at 381.7 to 382.1 ps, so the latch alone stands 41 ps above them. The latch is timed on the falling edge of ``clk``. In the flow's own SS timing (extracted, without the 5% OCV) that edge reaches its ``CLK`` pin 394.0 ps after the clock's fall, through the same 13 buffers from ``clk_root`` as its neighbours' rising edge, five of them the ``BUFx2`` pads ``clk_pad_6`` to ``clk_pad_756``. How sign-off arrives at 423.1 ps for the latch was not traced further. Among the flip-flops alone the spread is 57.4 ps, from ``u_correlator.g_lane[29].u_lane.tap_bits[77]_flop`` (345.1 ps) to ``g_bank[6].u_bank.word[73]_flop`` (402.5 ps), within the plan's 60 ps. The arrivals were read from the timing tables of the sign-off run in the release run of 883c6ff, whose final database equals release 1.1.1's by digest, and the latch's clock path from an OpenSTA session on the candidate build's final database.

Tool items
----------

Release 1.1.1 left two items with a ``tool:`` reason (runs/release_1_1_1.rst). Both were tried again on the replaced machine.

- Global route: the global-route stage ran twice from one tree database at its eight threads, once in this checkout's build and once in a second build folder that held copies of the stages up to the tree. The two reports are equal but for their runtime, and every part of the stage digest agrees, while the database files still differ (87,143,054 against 87,143,026 bytes, first at byte 539,020). The item stands: ``tool:`` OpenROAD's global-route stage writes databases that differ in their bytes between runs from one database whose every digested part agrees.
- Timing models: two sessions of ``flow/views.tcl`` cut off after ``write_timing_model`` (the arcs not sorted), at ``ss_late`` on this build's final database, wrote byte-equal models, with the arcs of ``rst_n`` in the order ``cfg_clk``, ``clk``, ``cfg_clk``, ``clk``. The different order seen in release 1.1.1 came from two builds whose final databases differ in their bytes, which suggests that it follows the item above (not traced in the tool); the views still sort the arcs, and the item stands with it.

What failed or went unchecked
-----------------------------

- Release 1.2 is not released. Its release run, one clean ``make signoff`` of one commit with an empty build folder and the lock beside it, followed by ``signoff run signoff/ssbs_eco1.toml --release``, has not been run. The second layout was built in this checkout's build folder, which started empty, by ``make signoff`` at commit 8b602d9; the checkout was not advanced during that run, but the run is not a release run, and its ``make signoff`` ended with ``eco1-signoff`` failed on ``record`` alone.
- The boundary target is missed in the views on ``scan_out[13]`` (up to 9.1 ps at SS) and ``scan_in[14]`` (up to 0.69 ps); the boundary report's own comparison passes (section Boundary). One attempt at each layout; the fix for ``scan_out[13]`` is written, not built.
- DRC has drawn 21 of the 33 windows that hold a new cell or a touched wire in nine of the allowed 24 draws, all with 0 violations (section DRC windows); the other 12 windows were not drawn.
- Sign-off's clock skew is 78.2 ps on the ECO against 78.0 ps on the base and the plan's 60 ps; the cause on the base is in section Clock skew of the base, traced as far as that section says.
- The tool items of release 1.1.1 stand (section Tool items).
- Release 1.1.1's open items stand: the hold-buffer cap (3,516 against 3,500, 3,517 with the ECO's one hold cell), the ECO rounds' 8 ps margin (6.6 ps), typical-only SRAM views, random runs for 923 of 34,433 compare points in the RTL comparison, four mutants argued equivalent.
