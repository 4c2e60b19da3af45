Release 1.2
===========

Release 1.2 adds an error interrupt: ``IRQ_STATUS.ERROR`` is set by every overrun, early strobe and window strobe, ``IRQ_ENABLE.ERROR`` lets it raise ``irq``, and nothing else changes (Interface, section Error interrupt). It is made as an ECO on release 1.1.1's routed database. The frozen design keeps its RTL, constraints, testbench and stage scripts, and make rebuilds it. The change is two patches in ``eco/`` that make applies to a copy, and ECO stages that add 24 cells to the frozen final database and route only the 49 nets that they touch. No base cell moved, and every other net kept its wires exactly.

The figures below come from the ECO stages run on the candidate build of release 1.1.1 (build C in runs/release_1_1_1.rst), whose 18 stages equal the release build's by digest. Release 1.2 is not released: its release run, one clean ``make signoff`` of one commit that rebuilds and signs off both configurations, has not been run.

.. image:: release_1_2.png
   :alt: ECO layout, 318.6 x 161.5 um die: cell outlines, M5 wires and the SRAMs' placement blockages, with the 24 cells of the patch marked in green above bank 5 (flow/picture.py on the ECO's final DEF)

Summary
-------

.. code-block:: text

   figure                               base (release 1.1.1)   release 1.2 ECO          target
   cells added / removed / resized      -                      24 / 0 / 0               at most 100
   base cells moved                     -                      0                        0
   nets routed / untouched rerouted     -                      49 / 0                   0 untouched
   setup at SS, whole design            +5.0 ps                +5.0 ps                  met
   hold at FF, whole design             +6.6 ps                +6.6 ps                  met
   new paths, hold at FF (extracted)    -                      +13.6 ps at least        8 ps
   scan chains                          678 to 679 flops       678 to 679 flops         within one
   router markers                       0                      0

Base check
----------

``make eco1-base-check`` runs before the patch. It compares each stage's digest with ``eco/base_digest.tsv``, which was written from the release build of release 1.1.1 (every part of the digest but the database file's bytes, and each stage report without its runtime), and it needs the frozen design's own sign-off to have passed and its views to equal the committed ones. On the candidate build:

.. code-block:: text

   18 of 18 stages equal to the release build
   frozen design sign-off: PASS
   views/ssbs.lef equal
   ...
   views/ssbs_ff_early.lib equal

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

Clock skew of the base
----------------------

Sign-off's clock skew of the base is 78.0 ps at SS, against 54.9 ps at the tree stage and the plan's 60 ps. It is the spread of the clock arrivals at all register clock pins, and one sink sets its top: the lockup latch ``scan_lockup_15_0`` (``DLLx1``, a negative-level latch) at 423.1 ps. The nine flip-flops on its own leaf (``clknet_1_1__leaf_clk_free_6_3_2``) arrive at 381.7 to 382.1 ps, so the latch alone stands 41 ps above them. The latch is timed on the falling edge of ``clk``. In the flow's own SS timing (extracted, without the 5% OCV) that edge reaches its ``CLK`` pin 394.0 ps after the clock's fall, through the same 13 buffers from ``clk_root`` as its neighbours' rising edge, five of them the ``BUFx2`` pads ``clk_pad_6`` to ``clk_pad_756``. How sign-off arrives at 423.1 ps for the latch was not traced further. Among the flip-flops alone the spread is 57.4 ps, from ``u_correlator.g_lane[29].u_lane.tap_bits[77]_flop`` (345.1 ps) to ``g_bank[6].u_bank.word[73]_flop`` (402.5 ps), within the plan's 60 ps. The arrivals were read from the timing tables of the sign-off run in the release run of 883c6ff, whose final database equals release 1.1.1's by digest, and the latch's clock path from an OpenSTA session on the candidate build's final database.
