Design review
=============

Each fault below was shown on Plan with a concrete failing case, and Plan was changed for each without relaxing a target. A covering run is a testbench test named by its ``+test`` value (one run of the bench may play several), a unit testbench or a stage of the flow. The status says whether that run has passed.

.. list-table::
   :header-rows: 1
   :widths: 6 32 7 27 21 7

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
     - status
   * - DR-1
     - With the rounded constants the quantizer's projection rule moves its boundaries up to 0.02 degrees from the exact ones. ``z = 16600 + 11100j`` (33.7696 degrees) ties steps 1 and 2. ``z = 10000 + 6684j`` (33.759 degrees) takes step 1 although 45 degrees is nearer, and ``z = -433434617 + 86225634j`` (168.749 degrees) takes step 8 instead of 7. The earlier tie rule, the smaller angle in (-180, 180], went the wrong way at the wrap (``z = -196 - 39j``).
     - high
     - The step is the exact nearest multiple of 22.5 degrees, as the requirements state, and only ``z = 0`` can tie (step 0). The folded ``z``, or its reflection in the 22.5 degree line where only the 33.75 degree boundary can matter, is decided as the sign of ``Y b - X a``, with ``a/b`` between the nearest fractions of ``tan(11.25 deg)`` of denominator up to 2^34, which is exact over the whole 34-bit range of ``z``. The quantizer takes three stages, so ``D_align`` is 8 and ``DONE_LATENCY`` 98 (Plan, sections Phase quantizer and Latency).
     - ``dr1_quant`` (points one unit either side of each boundary, the sliver, ``z = 0``, each axis) and the quantizer unit testbench
     - passes (unit testbench, and ``dr1_quant`` and ``quant_nearest`` in the bench), while the previous quantizer fails the unit testbench on ``10000 + 6684j`` (step 1) and ``quant_nearest`` on ``RESULT0`` (0x80000257 against 0x80000251)
   * - DR-2
     - Reading "each product rounded half up" as rounding each product gives 2 for ``S = 2 - 1j`` rotated by -22.5 degrees, where one rounding of the sum gives 1. The two readings differ on about a quarter of all components.
     - medium
     - One rounding per output component after the exact quadrant rotation, ``I' = (C I + S Q + 256) >> 9`` and ``Q' = (C Q - S I + 256) >> 9``.
     - ``dr2_round`` and the rotator unit testbench
     - passes (bench and unit testbench)
   * - DR-3
     - The pass-through valid flop sat behind the clock gate that it enabled, so after one beat ``pt_out_valid`` stayed at 1 and the word repeated. A synchronous reset could not reach registers behind a closed gate, which left ``pt_out_valid`` unknown after reset.
     - high
     - Valid, tag and control flops run on the free clock with their reset. Gates serve data registers only, each enabled by the valid at its own input. The delay lines are not reset, and no window opens before 128 samples have been shifted.
     - ``workload`` (single beats between idle cycles), ``rst_compute`` (reset with ``pt_in_valid`` low), ``strobes`` (strobe before priming) and the four-state reset simulation
     - passes (bench, four-state simulation)
   * - DR-4
     - Windows closed by sample count while the last lag's slots were still about 97 cycles from the banks. With the data path gated at the end of the window, lag 31 of hypotheses 5 to 8 stayed in the pipeline, was missing from the run's results and was written into the next run. ``DONE`` and ``irq`` raced the last bank writes.
     - high
     - Each slot carries its valid bit and tags to the bank write and the ranker, and a busy flag holds the gates open. A run ends when its last slot retires, and ``DONE``, the result copy and ``irq`` follow. Abort clears the slots in flight before a new start.
     - ``dr4_peak`` (strongest peak at lag 31 of the last SSB for hypothesis 8 heads the results, bank readback in the cycle after ``irq``) and ``abort``
     - passes (bench)
   * - DR-5
     - A delay-line strip beside the lanes sent all 4,096 tap bits across one cut of about 110 um, against about 3,000 usable M4 and M6 tracks after global-route derating.
     - high
     - The delay lines are folded into the lanes. Lane ``k`` holds taps ``k``, ``32+k``, ``64+k`` and ``96+k`` of both polarizations, and the lane order folds back so that the segment wraps are short.
     - Global-route overflow and congestion map of the correlator region in the first netlist run
     - no overflow in the trial global route of run place-2, with no detailed route run
   * - DR-6
     - With the bridge halves reset separately, a compute reset during a read either acknowledged it with 0 while the register file was in reset or repeated it after the release, depending on the phase of the two clocks. A start could be acknowledged and lost, or run unconfigured.
     - high
     - The compute reset clears the handshake state in both clock domains, and no access is acknowledged while it is asserted. Held address and data are not reset. An access in flight is performed once after both resets end, from the request that the master still holds. The configuration reset is covered by DR-11.
     - ``rst_compute`` (reset during an access at several phase offsets of the clocks, and an access in the first cycle after the release)
     - passes (bench)
   * - DR-7
     - The delay lines shifted directly on ``smp_valid``, so a sample 40 cycles after the previous one corrupted hypotheses 5 to 8 of that lag or moved all later lags off their labels. The nominal spacing of 72 cycles left no spare cycle.
     - medium
     - A one-sample holding register, with the shift at the boundary between two schedules. A sample that finds the register full is dropped whole and sets ``STATUS.OVERRUN``.
     - ``overrun`` (the dropped sample is reported and all other metrics stay bit-exact)
     - passes (bench)
   * - DR-8
     - Sizing the core at 53% of the first synthesis left out the scan flop swap, the SRAM and scan hold buffers and a growth of 8 to 24% in routing, which gave 57 to 60% on the routed block.
     - high
     - The core is sized as (macros + synthesized cells with flops at ``SDFHx1`` size, grown 15%) / 0.53, first cut about 305 x 152 um. Utilization is measured on the routed design, and the outline is fixed at RTL freeze from the first full pass.
     - The utilization script on the first full pass and on each later routed run
     - passes at 52.7% on the routed design of the third full pass (full-4), with the outline fixed at 582 rows
   * - DR-9
     - The coefficient SRAM rotated by 90 degrees put its 521 M4 pins side by side on one line at 48 nm, where the right-way-only M4 gives them no access points, and turned its supply pins parallel to the M5 straps.
     - medium
     - All macros are placed unrotated (N, FN, S or FS), with the pin edge facing their logic.
     - The floorplan check of macro orientation, and a detailed route with no pin-access errors
     - passes in the orientation check, and in the detailed and ECO route of the third full pass with 0 markers and no pin-access error on an SRAM pin
   * - DR-10
     - Liberty charges about 1.3 pJ per SRAM clock edge on top of the estimates of 2.0 and 0.6 mW, so ungated banks come to about 3.7 mW each and all SRAMs to about 38 mW, beyond the IR budget. The 50 ps input hold would also cost about five buffers on each of the 1,506 SRAM inputs.
     - medium
     - A clock gate on each SRAM clock pin opens a bank only on its access cycles. The SRAM clock branches are about 70 ps early to cover the input hold, and the grid is sized for Liberty and the estimates together.
     - Power and IR drop in the full sign-off run, and the hold-buffer count after the clock tree
     - passes with 24.65 mW (9.34 mW in the SRAMs) and an IR drop of 0.89% (VDD) and 1.86% (VSS) in full-4, and with the SRAM clocks 73.5 to 81.7 ps early at FF and 5,079 hold buffers after the tree (cts-4)
   * - DR-11
     - With the bridge halves reset together, a write 1 to clear in flight when the configuration reset alone asserted could be applied, then the bridge reset, then the request taken again after the release and applied a second time. The second write cleared an event that had arrived during the reset.
     - high
     - The configuration reset now resets only the port side of the bridge, and the handshake state is reset only by the compute reset. An access already taken completes once and is acknowledged after the release (Interface, section Resets).
     - ``rst_cfg``
     - passes (bench)
   * - DR-12
     - With coefficients loaded as ``conj(r[i])`` at tap ``i`` while tap 0 holds the newest sample, the block computes a convolution and gives no peak for a PSS replica.
     - high
     - The specification states that tap 0 is the newest and that firmware stores ``conj(r[127 - i])`` at tap ``i``.
     - ``pss`` and the model's self-check
     - passes (bench and model self-check)
   * - DR-13
     - A sample taken in the strobe's own cycle, or one cycle before it and still in the holding register when the strobe arrives, could be read as lag 0 of the new window, or not. The two readings differ by one lag in every metric and result.
     - medium
     - None needed. Lags are counted from the first sample taken in a port cycle after the strobe's, and the lag tags are fixed when a sample is taken (Interface, section Windows and runs). The bench showed the design already keeps this rule.
     - ``strobe_sample`` (strobe in a sample's cycle, one cycle after a sample, and one cycle after a sample that waits behind slot 71), with bit-exact metrics from the model
     - passes (bench), and the check fails when it expects the other reading
   * - DR-14
     - A write held through an ``rst_n`` pulse shorter than a ``cfg_clk`` period was performed twice. The configuration half clears its request level only at a ``cfg_clk`` edge, so the compute half, out of reset after two ``clk`` edges, could take the old level and perform the write, and the configuration half took the still-held request again after its own release.
     - high
     - The bridge's compute half stays in reset until the release of ``rst_n`` in ``cfg_clk`` has come back through a two-flop synchronizer in ``clk``, by which time the request level is cleared. Each reset must be asserted for at least 1 ns (Interface, section Resets).
     - ``rst_short`` (``START`` held through pulses of 0.3 to 3.5 ns at twelve phases of both clocks, including the case's edges at -0.1, 3.97 and 8.04 ns with ``rst_n`` low from 0 to 1.8 ns)
     - passes (bench) after the fix, while before it ``START`` was performed twice at 4 of the 12 phases
   * - DR-15
     - The ranker had no stated rule for equal metrics, which are common at both ends of the range. A strict compare, a greater-or-equal compare and a sort by the full tuple each keep a different eight of nine equal candidates.
     - medium
     - None needed in the RTL. Interface, section Ranker, already states that a candidate enters only with a metric strictly larger than the eighth entry's or while the list has fewer than eight entries, that among equal metrics the one offered first ranks higher, and that offers come in SSB, lag, hypothesis order. The model follows the same rule.
     - ``rank_ties``, ``rank_saturated`` and ``rank_zero`` (nine equal metrics for eight places, a tie at 65,535 between sums that saturate in different sweeps, and zero metrics entering an empty list)
     - passes (bench), and the checks fail when the expected order is swapped
   * - R1-1
     - Moving the second pass-through stage beside the east pins would shorten the ``pt_out`` clock-to-output at FF from 330 to 479 ps to about 280 to 300 ps, against the reference register's late arrival of about 262 ps plus 8 ps. The +77.1 ps hold margin at the outputs would fall to about -5 to +25 ps and the outputs would take hold buffers. Setup at ``pt_out`` gains nothing (+84.1 ps), and stage 1 would lose ``pt_in`` setup (+68.7 ps).
     - high
     - Both stages stay where release 1.0 placed them, and Plan, section Pass-through, states that placement and its reason.
     - ``make boundary-report`` at SS and FF on the release 1.1 final database, against release 1.0's figures
     - plan changed; on the release 1.1 build ``make boundary-report`` gives ``pt_in`` setup +111.2 ps at SS and hold +10.3 ps at FF, and ``pt_out`` setup +92.5 ps and hold +78.1 ps (release 1.0: +68.7, +18.7, +84.1, +77.1), with both stages still at the west (runs/release_1_1.rst)
   * - R1-2
     - A model with an early clock-to-output at FF only would leave the SS model late, though hold is signed off at SS too (about 12 to 26 ps of optimism at the parent's SS hold), make the parent's FF setup optimistic by 8 to 17 ps, and fail ``make views-check``, which held every clock-to-output arc to the maximum arrival.
     - high
     - A late and an early model for each corner, read with ``read_liberty -max`` and ``-min``, with the input arcs as before.
     - ``make views-check``, holding each early arc to the block's minimum arrival and each late arc to its maximum within 0.1 ps at SS and FF
     - passes on a tree-stage database (1,324 arcs a corner, largest difference 0.0004 ps) and on the release 1.1 build's final database in ``make signoff``, and fails on a model with one early arc moved by 1 ps
   * - R1-3
     - An abstract obstructing the whole die on every layer would block V9 and Pad, where the parent's grid lands on the 29 VDD and 28 VSS M9 straps, so the block could not be powered as published.
     - medium
     - M1 to M9 and V1 to V8 are obstructed over the whole die from the south edge, and V9 and Pad are left open.
     - The abstract's read-back in ``make views``
     - passes on a tree-stage database and on the release 1.1 build's final database, and fails on release 1.0's abstract (open south strip, no via obstructions) and on an abstract with a V9 box
   * - R1-4
     - In the folded lane order lanes 15 to 16 and 31 to 0 cross the quadrant line, so lane groups on separate quadrant buffers still part at ``clk_center`` (411 pins, 42.5 ps check skew and 448 buffers in release 1.0). With the ``cfg_clk`` and port groups (about 2,100) and the global-route round (649) left as they are, about 300 buffers would remain for every other pair under a cap of 3,500.
     - medium
     - The lane gates hang on four group buffers fed from one lane trunk, so group boundaries part just above the group buffers, and the 32 shift gates take no pad of their own. The buffers that stay are budgeted by group in Plan, section Hold-buffer budget.
     - ``make hold-trace`` by parting point on the tree-stage and ECO databases, and the lane-to-lane hold at FF without buffers that the tree stage writes (``lane_shifts.txt``)
     - partly met. Release 1.1 build: lane 15 to 16 at -1.3 ps and 31 to 0 at +12.4 ps at FF without buffers; register pairs 484 tree-stage and 517 first-ECO buffers against 2,772 and 1,481, but 1,001 against the 746 budgeted, with 21 to 23 ps of check skew within a lane group; 3,524 hold buffers in all, 24 over the cap (runs/release_1_1.rst)
   * - R1-5
     - The flow's stages are taken to repeat at a fixed thread count, but nothing compares two builds. A clean rebuild of release 1.1's stage inputs left its build at global route, and its views failed ``rebuilt``.
     - high
     - Detailed placement, scan stitch and the tree mirror cells in a session of their own that only reads the database (``flow/mirror_cells.tcl``), since ``optimize_mirroring`` in the tree stage's session flipped different cells from run to run. ``make digest-compare`` compares two builds stage by stage.
     - ``make stage-digests`` and ``make digest-compare`` between two builds of one commit, and ``tests/digest_selftest.sh``, which fails the comparison on a moved flip-flop (in ``make ci``)
     - met. Three builds (the release runs of 5f8dcea and 883c6ff and the candidate build) equal by digest at all 18 stages; the release run of 5f8dcea passed ``rebuilt`` with the sorted views, and its DEF, netlist and views are byte-equal to 883c6ff's run (runs/release_1_1_1.rst)
   * - R2-1
     - The release 1.2 plan let the new flops hang on an existing clock gate, but the register file has none, so the nearest gate belongs to a data unit. After ``rst_n`` with no slot in flight that gate stays shut, ``ERROR`` and its enable keep their power-up values, and a strobe before priming never sets ``ERROR``. Scan shift opens every gate and would hide it.
     - high
     - The new flops hang on the free-running leaf that clocks ``done``, ``irq`` and the sticky bits, and the patch stage stops if the clock path it picks passes a clock gate.
     - ``make eco1-reset-xcheck`` (four-state reset with the patched register file), ``gatesim`` of ``signoff/ssbs_eco1.toml`` with ``error_strobes`` (early strobes), and the patch stage's clock check
     - met on both ECO layouts of release 1.2 (commit 161c64c): reset simulation and gatesim pass; the clock check stopped with FLW-0202 when pointed at a register behind ``g_bank[8].u_bank.u_word_gate.u_icg``
   * - R2-2
     - Only ``equiv`` and ``rtl`` were planned as proof, and both compare the netlist with the patched RTL. The release 1.1 bench knows nothing of ``ERROR``, so it passes a wrong patch (``ERROR`` set by ``COEF_BUSY``, cleared by a write in the cycle of an event, ``irq`` a cycle early).
     - high
     - The interface, bench and bench runs change with the RTL, as ``eco/bench.patch`` beside ``eco/rtl.patch``, with directed tests of each case within the twelve runs.
     - ``error_irq``, ``error_strobes`` and ``error_resets``; bench, coverage and mutants of the patched copy in CI (``make eco1-function``)
     - met: the bench's error tests are part of the testbench since release 1.3 and pass; on release 1.2's patched copy all twelve runs passed, and nine wrong register files (each case above among them) each failed at least one run
   * - R2-3
     - ``[frozen]`` compares the ECO with the database that it started from, so an ECO on a rebuild that differs from the signed-off release (another machine, or an ECO route that fell back to a full route) still passes.
     - high
     - The base is release 1.1.1, whose build repeats. ``make eco1-base-check`` needs the frozen design's sign-off to pass, its views to equal the committed ones and each stage's digest to equal ``eco/base_digest.tsv`` from release 1.1.1's release build, before the patch runs.
     - ``make eco1-base-check``; ``tests/base_check_selftest.sh`` in ``make ci``
     - release 1.2's ECO layouts only (commit 161c64c); release 1.3 is laid out from the RTL, so the check does not apply to it. met: 18 of 18 stages equal on the candidate build and on a build from an empty folder on a replaced machine; the check failed on a moved flip-flop and on a failing frozen sign-off
   * - R2-4
     - One repair round on estimated wires leaves a new hold path at about +4 ps after extraction, and release 1.1's ECO routes rerouted untouched nets and took 5 to 9 ps of hold from them, which a repair limited to new paths cannot restore.
     - high
     - New paths are repaired to 12 ps at FF, with a second round after extraction below 8 ps. The ECO route holds every kept wire as ``FIXED`` and joins the router's pin splits (``eco/route.tcl``), and ``make eco1-wires`` fails on any rerouted net outside the touched list.
     - ``make eco1-wires``; ``eco/round2.tcl``; ``make eco1-boundary-report`` against the base's figures
     - release 1.2's ECO layouts only (commit 161c64c); release 1.3 is laid out from the RTL, so the check does not apply to it. partly met on the second ECO layout: 0 untouched nets rerouted, every new path at least +13.7 ps of hold after extraction, and the boundary report's comparison passes within 0.5 ps; the timing models miss 0.5 ps on ``scan_out[13]`` (9.1 ps, a touched net) and ``scan_in[14]`` (0.69 ps) (runs/release_1_2.rst, section Boundary)
   * - R2-5
     - The sign-off DRC draws a fifth of the windows by seed, and with the same seed it draws the windows that release 1.1 passed, so a spacing error in the patch could still give SIGNOFF PASS.
     - medium
     - Further seeds run until every window holding a new cell or a touched wire has been drawn, at most 24 draws, and the record lists the windows and seeds.
     - ``make eco1-drc-draws``
     - release 1.2's ECO layouts only (commit 161c64c); release 1.3 is laid out from the RTL, so the check does not apply to it. not met yet: nine draws (the sign-off run's and seeds 1 to 8) passed with 0 violations and covered 21 of the 33 windows that hold a new cell or a touched wire (runs/release_1_2.rst, section DRC windows)
   * - R3-1
     - The register bridge formed ``take`` and ``give_ack`` with the outputs of the reset synchronizers, which fall at any point of a ``cfg_clk`` cycle, and those decisions fed 79 registers that the resets do not clear. A ``cfg_rst_n`` assertion just before the take edge could raise the request level with part of the held access from the previous one, and one just before the acknowledge edge could clear the request level while ``cfg_ack`` took the reset, so the held request was performed a second time after the release. With ``rst_n``, ``cfg_rdata`` was 32 decisions beside the one for ``cfg_ack``. A zero-delay simulation takes one decision for all of them, so the bench passed.
     - high
     - ``take`` and ``give_ack`` are formed from registers only, the request level falls on the registered ``cfg_ack``, ``cfg_ack`` keeps its own synchronous resets, and ``cfg_rdata`` is an unreset read-data register masked by ``cfg_ack`` (Plan, section Clocks, resets and modes). No reset synchronizer output reaches the next-state logic of a register that it does not reset.
     - a check in every bench test that ``take`` and ``give_ack`` change only at ``cfg_clk`` edges, and ``rst_sweep`` (each reset alone at four offsets in every cycle of a ``START`` write, a coefficient write, a coefficient read and a register read, each checked performed and acknowledged exactly once)
     - passes (bench). On the previous bridge the edge check fired 48 times in ``rst_sweep`` and also failed ``rst_compute`` and ``rst_cfg``. Bridges whose request level falls on ``give_ack``, or is cleared by ``cfg_rst_n``, fail ``rst_sweep`` with ``START`` performed twice. The race itself needs real delays and is not simulated.
