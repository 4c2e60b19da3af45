Hold buffers of the sixth pass
==============================

Hold is repaired three times in the flow: at FF with a 5 ps margin after the clock tree, again with 5 ps after global route, and at FF with an 8 ps margin in the ECO round on extracted parasitics. In the sixth pass (the clean ``make signoff`` of commit fc69498) these rounds added 4,810, 649 and 1,608 buffers, 7,067 in all. The fourth pass had 5,079 and 404 from the tree stage and the ECO round. This record traces the buffers of the tree stage and of the ECO round to the pins they serve and finds out why those pins need them.

Nothing in the flow was changed or run again. Copies of the sixth pass's tree-stage database and of its ECO databases were read in OpenROAD sessions, one corner per session, with the libraries read as ``flow/cts.tcl`` reads them. The tree-stage buffers are the ``hold*`` instances that the scan-stitch database does not contain, and they were timed on placement estimates with clock wires at M5, as the stage times them. To get the slack without them, every served pin was put back on the net that feeds its chain and the buffers were deleted in the session. The ECO buffers are the ``hold*`` instances that the ECO's renamed database (the routed design before the round) does not contain. Their pins were timed on that database with the round's own extracted SPEF, which is the view that the round repaired.

Cause
-----

Most buffers go to register pairs that sit in neighbouring clock branches and exchange data over a direct path, such as a correlator lane's delay-line tap shifted into the next lane or a scan link. Their nominal skew is small (1.4 ps median where they part at a quadrant buffer). The hold check sees about 20 ps, because the two clock paths part high in the tree. CRPR credits only the shared part, so the 5% OCV on the 100 to 130 ps that each path runs alone at FF stays in the check. Each lane's shift gate hangs straight on its quadrant buffer, so neighbouring lanes share only the path down to that buffer. Each gate also has its own stack of three or four BUFx2 balancing pads, and those pads lie in the unshared part. A flop's clock-to-output and the SI or inverter delay come to 29 to 38 ps at FF, which falls 2 to 8 ps short of the 4 ps hold time, the 8 ps uncertainty, the 5 ps margin and the 20 ps check skew. One HB2xp67 (about 20 ps) covers the shortfall, so 3,026 of the 3,530 tree-stage chains are a single buffer.

The two other large groups are not in the tree:

- Every ``cfg_clk`` path carries the 120 ps hold uncertainty that the constraints give the configuration clock, so its 473 served pins need about 120 ps of added delay even with no skew, and their chains run up to seven buffers. The requirement states one uncertainty of 120 ps for that clock, and the constraints apply it to hold as well as setup.
- Input ports have a minimum input delay of 0 against the register nearest the mean arrival. CRPR does not apply between that register's clock path and the capturing register's, so OCV counts over the whole insertion delay of about 280 ps at FF. For the pass-through's first stage (``pt_in_data``) the check skew against the reference register comes to 58.3 ps (median).

No SRAM input needs a buffer in either round. The SRAM clocks lead their drivers by 65.0 to 83.6 ps at FF (the stage report), which covers the input hold as intended.

The corner is FF. Of the 3,992 pins that the tree-stage buffers serve, 3,682 miss the 5 ps margin at FF without the buffers, but only 1,374 miss it at SS, mostly ``cfg_clk`` and port paths. Only 10 miss it at SS alone. These are the coefficient SRAM's outputs to the lane coefficient registers, which the SRAM's 134 ps lead at SS brings early.

Tree stage
----------

The figures below are at FF, from the sixth pass's tree-stage database without the buffers. The buffers of a chain that serves several pins are split evenly among them. "Check skew" is the capture clock's late arrival minus the launch clock's early arrival, less CRPR. "Nominal skew" is the difference of the mid arrivals at the two clock pins.

.. list-table::
   :header-rows: 1

   * - group
     - served pins
     - buffers
     - slack (ps, median)
     - check skew (ps)
     - nominal skew (ps)
   * - ``clk`` register pairs parting at a quadrant buffer
     - 2,235
     - 2,016
     - -0.2
     - 21.3
     - 1.4
   * - ``clk`` register pairs parting at ``clk_center``
     - 411
     - 414
     - -14.9
     - 42.5
     - 11.5
   * - ``clk`` register pairs parting at a tap
     - 368
     - 342
     - +3.1
     - 14.7
     - 2.1
   * - ``cfg_clk`` paths (120 ps uncertainty)
     - 473
     - 1,198
     - -39.0 to -124.2 by port or capture kind
     - -0.6 to 11.5
     - 0.0
   * - ``clk`` input ports
     - 505
     - 840
     - -64.4 (``pt_in_data``)
     - 58.3 (``pt_in_data``)
     - no CRPR
   * - total
     - 3,992
     - 4,810
     -
     -
     -

The register-pair groups hold 2,772 buffers (58%). Pairs from one correlator lane to another account for 2,218 of them, 1,274 on scan inputs and 944 on shift D pins. The rest are scan links between other units. By capture pin, the buffers split as follows:

.. list-table::
   :header-rows: 1

   * - launch, capture
     - served pins
     - buffers
   * - ``clk`` register to scan input (SI)
     - 1,840
     - 1,735
   * - ``clk`` register to D
     - 1,164
     - 1,027
   * - ``clk`` input port to D (``pt_in_data`` 723, ``smp_data`` 96, ``smp_valid`` 1)
     - 490
     - 820
   * - ``cfg_clk`` register to D
     - 217
     - 409
   * - ``cfg_clk`` register to scan input
     - 130
     - 380
   * - ``cfg_clk`` input port to D (``cfg_wdata`` 215, ``cfg_addr`` 84, ``cfg_we`` and ``cfg_req`` 14)
     - 92
     - 313
   * - ``cfg_clk`` register to output port (``cfg_rdata``, ``cfg_ack``)
     - 33
     - 92
   * - ``clk`` input port ``scan_in`` to scan input
     - 15
     - 20
   * - coefficient SRAM output to lane D (SS only)
     - 10
     - 10
   * - ``cfg_clk`` register to lockup latch D
     - 1
     - 3

The buffers are 4,762 HB2xp67 and 48 BUFx2. They leave 4.6 ps worst hold at SS, and setup at SS is +4.16 ps with and without them, the stage's own figure.

The path from lane 0 to lane 1 at FF without its buffer is below (``report_checks -path_delay min``, sixth pass, tree stage). Both shift gates hang on ``clk_quadrant_2`` with their own pads:

.. code-block:: text

   151.56 ^ clk_quadrant_2/Y (BUFx24_ASAP7_75t_L)
   188.41 ^ clk_pad_107/Y (BUFx2_ASAP7_75t_L)
   209.04 ^ clk_pad_597/Y (BUFx2_ASAP7_75t_L)
   218.46 ^ u_correlator.g_lane[0].u_lane.u_shift_gate.u_icg/GCLK (ICGx1_ASAP7_75t_L)
   257.55 ^ u_correlator.g_lane[0].u_lane.tap_bits[111]_flop/CLK (SDFHx1_ASAP7_75t_L)
   288.10 ^ u_correlator.g_lane[0].u_lane.tap_bits[111]_flop/QN (SDFHx1_ASAP7_75t_L)
   295.97 v u_correlator.g_lane[1].u_lane.tap_bits[111]_flop/D (SDFHx1_ASAP7_75t_L)
   ...
   173.19 ^ clk_quadrant_2/Y (BUFx24_ASAP7_75t_L)
   251.42 ^ clk_pad_786/Y (BUFx2_ASAP7_75t_L)
   263.07 ^ u_correlator.g_lane[1].u_lane.u_shift_gate.u_icg/GCLK (ICGx1_ASAP7_75t_L)
   307.80 ^ u_correlator.g_lane[1].u_lane.tap_bits[111]_flop/CLK (SDFHx1_ASAP7_75t_L)
     8.00  315.80   clock uncertainty
   -21.63  294.17   clock reconvergence pessimism
     4.03  298.19   library hold time
            -2.23   slack (VIOLATED)

With ``hold8776`` (HB2xp67, 20.44 ps) between ``QN`` and the inverter, the same path has +15.14 ps. At SS it has +11.96 ps without the buffer.

A configuration-port path and a pass-through input at FF read as follows without their buffers:

.. code-block:: text

    71.23 ^ cfg_rdata[10]_flop/CLK (SDFHx1_ASAP7_75t_L)       reference register
    82.94 v u_cfg_bridge.port_addr[4]_flop/D (SDFHx1_ASAP7_75t_L)
    82.39 ^ u_cfg_bridge.port_addr[4]_flop/CLK (SDFHx1_ASAP7_75t_L)
   120.00  202.39   clock uncertainty
          -123.90   slack (VIOLATED)

   254.72 ^ seg_i[12]_flop/CLK (SDFHx1_ASAP7_75t_L)           reference register
   262.56 v u_passthru.stage1_data[166]_flop/D (SDFHx1_ASAP7_75t_L)
   322.62 ^ u_passthru.stage1_data[166]_flop/CLK (SDFHx1_ASAP7_75t_L)
     0.00  330.62   clock reconvergence pessimism
           -72.39   slack (VIOLATED)

ECO round
---------

The ECO round added 1,608 HB2xp67. Of its 1,607 chains, 1,606 are a single buffer, and 205 buffers sit in front of a tree-stage buffer. The routed design it started from had -18.9 ps of hold at FF and +12.8 ps of setup at SS (the stage report). The buffered pins share the tree's cause. 1,095 buffers go to register pairs parting at a quadrant buffer, 352 to pairs parting at a tap and 34 at ``clk_center``. They serve 890 D pins (810 of them lane shifts parting at a quadrant buffer) and 650 scan inputs. Another 60 go to scan links between flops on one gate, whose check skew is 8.4 ps. Only 35 serve ``cfg_clk`` paths and 32 serve ``clk`` input ports.

Most of these pins had met the tree stage's margin. On the extracted routed design, 1,071 buffers serve pins at 5 to 8 ps of slack, which the round's 8 ps margin alone makes short, and 463 serve pins below 5 ps that extraction moved from the estimate. The other 74 serve pins that this one-corner view puts at 8 ps or more. The check skew of the quadrant pairs on extracted parasitics is 21.1 ps (median) against 1.3 ps nominal, as it is on the estimates. The path from lane 1 to lane 2 on the extracted routed design follows, both gates with four pads on ``clk_quadrant_2``:

.. code-block:: text

   121.49 ^ clk_quadrant_2/Y (BUFx24_ASAP7_75t_L)
   194.68 ^ u_correlator.g_lane[1].u_lane.u_shift_gate.u_icg/GCLK (ICGx1_ASAP7_75t_L)
   233.19 ^ u_correlator.g_lane[1].u_lane.tap_bits[63]_flop/CLK (SDFHx1_ASAP7_75t_L)
   270.65 v u_correlator.g_lane[2].u_lane.tap_bits[63]_flop/D (SDFHx1_ASAP7_75t_L)
   140.04 ^ clk_quadrant_2/Y (BUFx24_ASAP7_75t_L)
   227.02 ^ u_correlator.g_lane[2].u_lane.u_shift_gate.u_icg/GCLK (ICGx1_ASAP7_75t_L)
   272.16 ^ u_correlator.g_lane[2].u_lane.tap_bits[63]_flop/CLK (SDFHx1_ASAP7_75t_L)
   -18.55  261.61   clock reconvergence pessimism
     4.06  265.67   library hold time
             4.98   slack (MET)

The 649 buffers of the global-route stage were traced to their pins but not timed. They form 648 chains, all but one a single buffer, and 208 sit in front of a tree-stage buffer.

What the tree points to
-----------------------

The tree is the cause of the register-pair group, which holds 2,772 tree-stage buffers and 1,481 ECO buffers (pairs parting at a quadrant buffer, a tap or ``clk_center``). A pair pays about 7.7% of the clock path that it does not share (launch plus capture), and branches under one driver share none of their pads. The change this points to is in the balancing step of ``flow/cts.tcl``. The pads that all branches under one driver need would be put once on a shared net ahead of those branches, and the 32 lane shift gates would hang on one padded buffer by the lanes instead of straight on their quadrant buffer. Lane to lane, the unshared path would then be the gate and the two levels of the tree builder, which is 105 ps (median, launch plus capture) against 242 ps now. That would give a check skew of about 8 ps. If 10 to 12 ps is assumed instead, to allow for branches that still differ by a pad, the tree stage would need about 2,000 to 3,000 buffers instead of 4,810, and the ECO round 300 to 420 instead of 1,608. These figures are an estimate from the slacks above. No such tree was built.

The cost is a change to a flow stage that every later stage depends on, so the tree, route and ECO stages and sign-off would all run again (in this pass the tree stage took 1,011 s, and the stages from global route to the end of the ECO round took 47 minutes more). A shared pad drives many gates, so it needs a stronger cell than the BUFx2 that the 17 ps pad step assumes. The SRAM lead, the port-register spread (21.7 ps at FF now against 45.2 ps) and setup at SS (+4.2 ps at the bank write data) would all have to be measured again before the block counts as closed. Stitching the scan chains so that each link stays within one gate would remove most of the 1,735 ``clk`` scan-input buffers. That change belongs to the scan stitch, which runs before the tree.

The ``cfg_clk`` buffers (1,198) come from the 120 ps hold uncertainty and the port buffers (840) from the port budgets, and neither group is in the tree.

Not checked
-----------

- The slacks without buffers come from the buffered database with the buffers taken out. The cell positions are those after legalization around the buffers and after setup repair, not those that the hold repair started from.
- Each session loads one corner, so the SDC picks the port budgets' reference register at that corner alone (``seg_i[12]`` at FF). With both corners loaded as the stage loads them, a fresh read of the tree-stage database picks ``u_correlator.g_lane[23].u_lane.coef_i[0]``, and port paths read about 2 ps worse (-12.22 ps worst hold at FF against -10.26 ps), while register paths agree. Both are worse than the stage's own -4.0 ps. The stage reads the SDC right after the leaf trees are built and before the pads and SRAM lead are added, so its port budgets refer to a register chosen then. This was not followed further.
- Only the tree stage and the ECO round were timed. The global-route buffers were traced and not timed, and the ECO route and final databases were not read.
- The pad-sharing estimate comes from a model and has not been checked with a built tree.
- The trace and classification scripts of this record ran outside the repository. The tree-stage figures were remade later with the committed target (below).

Remade with make hold-trace
---------------------------

The trace is now ``make hold-trace`` (``flow/hold_trace.tcl`` with ``flow/hold_trace.py``). By default it traces the tree round from the scan-stitch and tree databases, and the ECO round from the ECO's renamed database, its SPEF and its result when the ECO database exists. ``TRACE_BEFORE``, ``TRACE_AFTER``, ``TRACE_SPEF`` and ``TRACE_LABEL`` point it at another pair. It prints the tables of this record and writes them to ``build/ssbs/hold_trace/``. It stops with an error on a missing database, a database without a clock tree, a pair in which the later database has no new hold buffers, and a report line that it does not parse.

We remade the tree-stage tables on a fresh build of the stages up to the tree from the release 1.0 commit (7e83910). Its RTL, constraints and stage scripts up to the tree are those of the sixth pass. The tree stage again added 4,810 hold buffers, and every figure of the trace agrees with the sixth pass's. The session took 5 min 13 s on 4 threads.

.. list-table::
   :header-rows: 1

   * - figure (FF, without the buffers)
     - sixth pass (fc69498)
     - rebuild (7e83910)
   * - buffers (HB2xp67, BUFx2)
     - 4,762, 48
     - 4,762, 48
   * - chains, of them a single buffer
     - 3,530, 3,026
     - 3,530, 3,026
   * - served pins, of them below the 5 ps margin
     - 3,992, 3,682
     - 3,992, 3,682
   * - quadrant pairs (pins, buffers, slack, check skew, nominal skew)
     - 2,235, 2,016, -0.2, 21.3, 1.4
     - 2,235, 2,016, -0.2, 21.3, 1.4
   * - ``clk_center`` pairs
     - 411, 414, -14.9, 42.5, 11.5
     - 411, 414, -14.9, 42.5, 11.5
   * - tap pairs
     - 368, 342, +3.1, 14.7, 2.1
     - 368, 342, +3.1, 14.7, 2.1
   * - ``cfg_clk`` paths (pins, buffers, slack by port or capture kind)
     - 473, 1,198, -39.0 to -124.2
     - 473, 1,198, -39.0 to -124.2
   * - ``clk`` input ports (pins, buffers), ``pt_in_data`` (slack, check skew)
     - 505, 840, -64.4, 58.3
     - 505, 840, -64.4, 58.3
   * - buffers by capture kind, in the order of the table above
     - 1,735, 1,027, 820, 409, 380, 313, 92, 20, 10, 3
     - 1,735, 1,027, 820, 409, 380, 313, 92, 20, 10, 3

The ECO round was not traced, because no ECO database of this build exists. Its part of the target ran only on a trial pair made from the rebuilt tree database (one more hold round at 9 ps on placement estimates, timed on a SPEF written from the same estimates), which shows that it runs but gives no figure for this record. The SS figures and the global-route round are not part of the target.
