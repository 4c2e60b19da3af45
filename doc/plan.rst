Plan
====

Mohaka-SSBS finds the strongest SSB candidates of an FR2 beam sweep. Two polarization streams of 8-bit I/Q samples at 15.36 Msps are correlated against nine PSS hypotheses (three cell IDs by three frequency bins). At 28 GHz phase noise rules out coherent correlation over a whole symbol, so each 128-sample correlation is cut into four 32-tap segments. The segments are phase-aligned in steps of 22.5 degrees and summed, and the sums are squared, added over both polarizations and accumulated over sweeps. For each receive beam the block keeps the eight strongest (hypothesis, SSB, lag) candidates.

We build one flat hard macro on ASAP7. The compute clock runs at 1.10592 GHz, which is 72 times the sample rate, and each new sample calls for 72 segments (9 hypotheses by 2 polarizations by 4 segments). The correlator has 32 lanes and computes one segment per cycle. The register port runs on a separate configuration clock. Port and register behavior is specified in Interface and is not repeated here.

Data path
---------

.. list-table::
   :header-rows: 1
   :widths: 18 26 56

   * - unit
     - module
     - function
   * - delay lines
     - inside the lanes
     - lane ``k`` holds taps ``k``, ``32+k``, ``64+k`` and ``96+k`` of both polarizations (128 flops), shifted lane to lane behind a clock gate
   * - segment select
     - inside the lanes
     - 8-way select of (polarization, segment) among the lane's taps, 16 bits out
   * - coefficient memory
     - ``ssbs_coef_mem``
     - ``fakeram7_64x256``, word ``4h+s`` read for each slot
   * - correlator
     - ``ssbs_correlator``, ``ssbs_corr_lane``
     - complex 8b x 4b product per lane and a pipelined 32-input adder tree
   * - phase aligner
     - ``ssbs_phase_align``, ``ssbs_phase_quant``, ``ssbs_rotator``
     - differential product, phase quantizer, phase accumulator, rotator, 4-segment sum
   * - combiner
     - ``ssbs_combiner``
     - squares, polarization sum, shift and saturation
   * - banks
     - ``ssbs_bank`` x9
     - ``fakeram_256x128`` each, read-modify-write of one metric per lag
   * - ranker
     - ``ssbs_ranker``
     - sorted list of the best eight candidates
   * - sequencer
     - ``ssbs_sequencer``
     - sample input, holding register, window, lag, SSB and sweep counters, slot schedule, run control
   * - registers and bridge
     - ``ssbs_regs``, ``ssbs_cfg_bridge``
     - register file, interrupt, counters, clock-domain crossing
   * - pass-through
     - ``ssbs_passthru``
     - two register stages on 257 bits

Each shifted lag sample gets 72 slots back to back, in the order given in Interface, section Windows and runs. The four segments of one hypothesis and polarization therefore reach the phase aligner on consecutive cycles. A naive aligner would close a loop through the quantizer, the phase accumulator, the rotator and the running sum in one cycle. We break it. The differential phase of segment ``s`` depends only on the raw sums ``S(s)`` and ``S(s-1)``, so it is computed feed-forward. The only one-cycle feedbacks left are the 4-bit phase accumulator and the 20-bit running sum, each a single adder, and the rotation between them is a pipelined feed-forward stage.

Each slot carries a valid bit and a 20-bit tag (hypothesis, polarization, segment, SSB, lag, first sweep, last sweep) down the whole pipeline to the bank write and the ranker. Each unit reports ``busy`` while any valid bit is set inside it, and the combined flag keeps the data-path and bank clock gates open until the last slot has retired. A bank reads its word in cycle ``y``, registers it, and writes the merged word in cycle ``y+2``.

Size
~~~~

The synthesis of the sixth pass (commit fc69498) maps the block to 75,159 standard cells and ten SRAMs, with 9,715 um2 of cell area in Yosys's own count. ``make unit-cells`` divides that flat netlist by unit and prints the table below, whose totals it checks against Yosys's. Flops, clock gates and SRAMs carry the path of their register or instance in their names. Every other gate is counted in the unit of the named net that it drives or, where its output net has no name, in the unit that most of its loads belong to. A lane's registers are split by name into delay line, segment select, and coefficient and product.

.. list-table::
   :header-rows: 1
   :widths: 24 24 10 10 10 12 10

   * - unit
     - module
     - cells
     - flops
     - clock gates
     - cell area (um2)
     - SRAMs
   * - delay lines
     - ``ssbs_corr_lane``
     - 8,224
     - 4,096
     - 32
     - 1,382
     -
   * - segment select
     - ``ssbs_corr_lane``
     - 6,413
     - 513
     - 32
     - 676
     -
   * - lane coefficient and product
     - ``ssbs_corr_lane``
     - 19,345
     - 1,570
     - 64
     - 2,536
     -
   * - adder tree
     - ``ssbs_correlator``
     - 3,272
     - 263
     - 2
     - 481
     -
   * - coefficient memory
     - ``ssbs_coef_mem``
     - 968
     - 77
     - 3
     - 103
     - 1
   * - phase aligner
     - ``ssbs_phase_align``, ``ssbs_phase_quant``, ``ssbs_rotator``
     - 18,956
     - 835
     - 12
     - 2,208
     -
   * - combiner
     - ``ssbs_combiner``
     - 2,290
     - 109
     - 3
     - 255
     -
   * - banks
     - ``ssbs_bank`` x9
     - 9,284
     - 1,813
     - 36
     - 1,175
     - 9
   * - ranker
     - ``ssbs_ranker``
     - 2,348
     - 297
     - 0
     - 277
     -
   * - sequencer
     - ``ssbs_sequencer``
     - 987
     - 227
     - 0
     - 133
     -
   * - register file
     - ``ssbs_regs``
     - 1,379
     - 334
     - 0
     - 217
     -
   * - bridge
     - ``ssbs_cfg_bridge``
     - 632
     - 209
     - 0
     - 94
     -
   * - reset synchronizers
     - ``ssbs_reset_sync``, ``ssbs_sync``
     - 14
     - 8
     - 0
     - 3
     -
   * - pass-through
     - ``ssbs_passthru``
     - 1,030
     - 514
     - 2
     - 173
     -
   * - top level
     - ``ssbs``
     - 17
     - 0
     - 0
     - 1
     -
   * - total
     -
     - 75,159
     - 10,865
     - 186
     - 9,715
     - 10

The delay lines hold one inverter beside each tap flop, because the flop mapping puts the register's inverse on ``D`` (``DFFHQNx1`` has only ``QN``). Elsewhere synthesis often folds the inversion into the logic ahead of the flop.

Placement, the clock tree, repair and the ECO round add about 10,000 cells. In the fourth pass synthesis gave 75,330 cells in Yosys's count with the SRAMs (75,169 in the sixth pass), and sign-off counted 85,244 placed cells on the final database (full-5, commit 3089142). Hold repair added 5,079 buffers with the clock tree and 404 in the ECO round, which also added 3 slew buffers.

Lane count
~~~~~~~~~~

We keep 32 lanes, because no smaller count meets the throughput. The clock gives 72 cycles per sample and every sample needs 72 segments, so one 32-tap segment must finish in every cycle, with one complex product per tap. At 16 lanes a segment takes two cycles, and the block computes 36 segments per sample and covers one polarization per sweep (section Sixteen lanes). At 32 lanes the bench measures 72 (``FIGURE segments_per_sample``, full-5).

Half the lanes would save little area. The trial synthesis before commit fda07f2 (run record Trial netlist and first placement) gave 76,954 cells and 9,901 um2 of cell area at 32 lanes, and 66,346 cells and 8,426 um2 at 16 lanes. The 1,475 um2 saved is 3% of the fixed core, and the 32-lane block is routed at 52.7% of that core (full-5), within the 53% target.

Sixteen lanes
~~~~~~~~~~~~~

``LANES`` = 16 is the only other size. It keeps the sample bus, the holding register, the 72-slot schedule, the coefficient layout, the tag format and the arithmetic below, and it does not meet the throughput target. These rules change:

* Lane ``k`` holds taps ``16j + k`` for ``j`` = 0 to 7 of both polarizations, still 128 flops.
* A segment takes two slots in a row with identical tags. The first adds taps ``32s`` to ``32s+15`` with coefficient bytes 0 to 15 of word ``4h+s``, and the second adds taps ``32s+16`` to ``32s+31`` with bytes 16 to 31 onto that sum. ``S(s)`` is therefore the same 18-bit sum as at 32 lanes, and the phase aligner receives a segment every second cycle.
* Slot ``t`` computes half ``t mod 2`` of segment ``(t/2) mod 4`` for hypothesis ``t/8``. The 72 slots of a lag hold 36 segments, four per hypothesis, all in one polarization.
* Sweep ``w`` of a run, counted from 0, covers polarization ``w mod 2`` in every window, and the tag's polarization bit carries it. The other polarization stays in the delay lines but reaches no metric, so a run of one sweep never uses polarization 1.
* The metric of one sweep is ``m = min(e(p) >> 8, 65535)`` for the covered polarization ``p`` alone, which is at most 16,380. Sweep accumulation is unchanged and is the only place where the polarizations meet. Two sweeps store ``min((e(0) >> 8) + (e(1) >> 8), 65535)`` of their own samples, which is not the 32-lane metric even for identical samples. A stored value can saturate only from the fifth sweep on.
* ``SEG_COUNT`` counts a segment when its second slot is issued, 36 per lag at 16 lanes, so ``FIGURE segments_per_sample`` reads 36 there and shows the halved coverage.
* The last slot of a lag is still issued 72 cycles after its shift and the stages behind the correlator keep their depths, so ``DONE_LATENCY`` is unchanged.

The model takes the lane count as an argument. The 16-lane cases keep the names and file formats of the 32-lane ones under ``tests/cases/l16/``.

Arithmetic
----------

All quantities below are two's complement integers, and nothing is truncated or rounded except where a rule says so. ``>>`` on a signed value is an arithmetic shift, which rounds toward minus infinity.

Lane product
~~~~~~~~~~~~

Tap ``i`` of a delay line holds the sample shifted in ``i`` samples before the newest, so tap 0 is the newest. Segment ``s`` covers taps ``32s`` to ``32s+31``, and lane ``k`` supplies tap ``32s+k``. The lane multiplies the tap sample ``x`` by its 4-bit coefficient ``c`` as stored, with no conjugation::

   Re p = xI cI - xQ cQ
   Im p = xI cQ + xQ cI

To correlate against a replica ``r`` of 128 samples, firmware stores ``conj(r[127 - i])`` at tap ``i``. The four segments then add up to the sum over ``i`` of ``x[n-i] conj(r[127-i])``, which is the correlation of the newest 128 samples with ``r``, its first sample aligned with the oldest tap. Storing ``conj(r[i])`` at tap ``i`` computes a convolution instead and gives no peak for a PSS replica. The coefficient word layout is in Interface, section Coefficients.

Segment sums
~~~~~~~~~~~~

``S(s)`` is the sum of the 32 lane products of segment ``s``, kept as 18-bit I and Q. With ``x`` in -128 to 127 and ``c`` in -8 to 7, ``Re p`` lies in -2040 to 2040 and ``Im p`` in -2032 to 2048 (the top value needs ``xI = xQ = -128`` and ``cI = cQ = -8``). A segment component therefore lies within 32 x 2048 = 65,536. That needs 18 bits and cannot overflow them.

Differential product
~~~~~~~~~~~~~~~~~~~~

For ``s`` = 1 to 3, ``z(s) = S(s) conj(S(s-1))`` at full precision::

   Re z = SI(s) SI(s-1) + SQ(s) SQ(s-1)
   Im z = SQ(s) SI(s-1) - SI(s) SQ(s-1)

Both components lie within 8,556,445,696, below 2^33, so 34 bits hold them.

Phase quantizer
~~~~~~~~~~~~~~~

``step(s)`` is the ``k`` in 0 to 15 for which ``k`` times 22.5 degrees is nearest to the angle of ``z(s)``. A tie goes to the lower angle. Because the boundaries lie at odd multiples of 11.25 degrees and their tangents are irrational, only ``z = 0`` can tie, and it gives step 0. The decision is exact for every ``z`` with both components within 2^33 in magnitude, which covers the whole range of the differential product.

The quantizer folds ``z`` into the first octant by reflections in the axes and in the 45 degree line, which leaves integers ``0 <= y <= x <= 2^33``. Within the octant, step 1 begins at 11.25 degrees and step 2 at 33.75 degrees, and the folded step is then undone by the reflections. A point on an axis or on a 45 degree line lies inside a step, so the fold needs no tie rule.

Only one boundary can matter for a folded ``z``. Below 26.57 degrees (``2y <= x``) the point lies under 33.75 degrees, and the 11.25 degree boundary alone separates steps 0 and 1. Above it the point lies over 11.25 degrees, and the 33.75 degree boundary alone separates steps 1 and 2. Reflecting in the 22.5 degree line maps the angle ``theta`` to ``45 - theta`` and ``(x, y)`` to a multiple of ``(x + y, x - y)``, so there the quantizer tests ``(X, Y) = (x + y, x - y)`` against the 11.25 degree boundary, and a point above it takes step 1. Below 26.57 degrees it tests ``(X, Y) = (x, y)``. The choice at 26.57 degrees needs no precision, since any point near it takes step 1 either way.

Exactness
^^^^^^^^^

Let ``t = tan(11.25 deg)``, and let ``L = pL/qL`` and ``R = pR/qR`` be the nearest fractions below and above ``t`` with denominators up to 2^34, the largest ``X``. They satisfy ``pR qL - pL qR = 1``, so any fraction strictly between them has a denominator of at least ``qL + qR``, which exceeds 2^34. Also ``Y/X`` cannot equal ``t``. Every operand pair with ``X > 0`` therefore has ``Y/X <= L`` or ``Y/X >= R``. For any fraction ``a/b`` strictly between ``L`` and ``R`` it follows that ``Y b > X a`` exactly when ``Y > t X``, and ``Y b = X a`` never holds. The test is then an integer comparison, and we take its sign from ``Y b - X a - 1``, which is negative for ``z = 0`` as well.

.. list-table::
   :header-rows: 1

   * - fraction
     - value
   * - ``L``
     - 2480146657 / 12468539235
   * - ``R``
     - 1026762197 / 5161882142
   * - ``a / b`` in the RTL
     - 550288553999 / 2766487379584

The first continued-fraction convergent of ``t`` with a denominator above 2^34 lies between these neighbours and serves as a check of them. For ``t`` (partial quotients 0; 5, 36, 1, 1, 2, 1, 2, 1, 6, 1, 1, 1, 1, 1, 7, 1, 1, 1, 4, 1, 1, 5, 2, 2, 2, 3) it is 3506908854 / 17630421377. The bit-exact model does not reflect. It compares the folded ``z`` against this convergent and against 9129316234 / 13662987285 for ``tan(33.75 deg)``, which lies between that tangent's nearest fractions of denominator up to 2^33 (4135119945 / 6188644339 and 4994196289 / 7474342946) and is therefore exact for ``x <= 2^33``.

Every fraction between the neighbours has the form ``(m pL + n pR) / (m qL + n qR)`` with ``m``, ``n`` >= 1. The RTL takes ``m = 190`` and ``n = 77``, whose ``a`` and ``b`` have 16 canonical signed digits together (23 for the convergent), because each digit adds a row to the compression.

Pipeline
^^^^^^^^

The quantizer takes one ``z`` per cycle in three stages:

1. The fold registers ``x``, ``y``, the 22.5 degree choice and the three reflections.
2. The choice selects ``(X, Y)``, and the shifted rows of ``Y b - X a - 1`` are compressed by 3:2 compressors into a sum and a carry word of 77 bits. A negative digit enters as the complement of its operand, and one constant row makes up the difference. The low 34 columns are added in the same stage and only their carry is registered.
3. The sign and the 22.5 degree choice give the octant step, which is unfolded and registered as ``step``.

Examples
^^^^^^^^

.. list-table::
   :header-rows: 1

   * - ``z``
     - angle (degrees)
     - step
   * - ``10000 + 6684j``
     - 33.7588
     - 2
   * - ``16600 + 11100j``
     - 33.7696
     - 2
   * - ``-433434617 + 86225634j``
     - 168.7487
     - 7
   * - ``-196 - 39j``
     - -168.7463
     - 9
   * - ``196 - 39j``
     - -11.2537
     - 15
   * - ``7306657093 + 1453384460j``
     - just below 11.25
     - 0
   * - ``5161882142 + 1026762197j``
     - just above 11.25
     - 1
   * - ``-8556445696 - 8556445696j``
     - -135
     - 10
   * - ``0``
     -
     - 0

Rotator constants
^^^^^^^^^^^^^^^^^

The rotator's constants ``(C(k), S(k))`` play no part in the step. The first quadrant is listed, and the rest follow from ``(C(k+4), S(k+4)) = (-S(k), C(k))``.

.. list-table::
   :header-rows: 1

   * - ``k``
     - ``C(k)``
     - ``S(k)``
   * - 0
     - 512
     - 0
   * - 1
     - 473
     - 196
   * - 2
     - 362
     - 362
   * - 3
     - 196
     - 473

Phase accumulation and rotation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``phase(0) = 0`` and ``phase(s) = (phase(s-1) + step(s)) mod 16``. Segment ``s`` is rotated by ``-phase(s)`` times 22.5 degrees in two steps:

1. The exact quadrant rotation comes first. It applies ``phase >> 2`` turns of -90 degrees, each taking ``(I, Q)`` to ``(Q, -I)``.
2. The residual ``r = phase & 3`` follows, with ``(C, S) = (C(r), S(r))`` from the table and one rounding per output component::

      I' = (C I + S Q + 256) >> 9
      Q' = (C Q - S I + 256) >> 9

For ``S = 2 - 1j`` at phase 1 this gives ``I' = (946 - 196 + 256) >> 9 = 1`` and ``Q' = (-473 - 392 + 256) >> 9 = -2``. Rounding each product on its own would give ``I' = 2``. A residual of 0 returns the input unchanged.

The constant multipliers are shift-and-add (473 = 512 - 32 - 8 + 1, 196 = 128 + 64 + 4, 362 = 256 + 64 + 32 + 8 + 2). The 473 and 196 products share adders following "Discovering Optimal Constant Matrix Multiplication Circuits with Boolean Satisfiability" (Fiege and Zipf), Section III-A and Table III. The structure does not change any result.

Aligned sum
~~~~~~~~~~~

``A`` is the sum of the four rotated segments, kept as 20-bit I and Q. After the quadrant step a component is at most 65,536 in magnitude. ``C + S`` is at most 724, so the residual step gives at most ``(724 x 65,536 + 256) >> 9 = 92,672``, and the four-segment sum stays within 370,688. That is below 2^19 - 1 = 524,287, so 20 bits cannot overflow.

Metric
~~~~~~

For each polarization ``p`` the top 12 bits of each component are squared and added::

   aI = AI >> 8
   aQ = AQ >> 8
   e(p) = aI^2 + aQ^2
   m = min((e(0) + e(1)) >> 8, 65535)

Note that ``|a|`` is at most 1,448 by the bound above, so ``m`` is at most 32,761 and the saturation at 65535 cannot occur within one sweep.

Sweep accumulation
~~~~~~~~~~~~~~~~~~

The first sweep stores ``m``. Each later sweep stores ``min(old + m, 65535)``. Because one metric is at most 32,761, a stored value can saturate only from the third sweep on. During the last sweep the stored result is offered to the ranker. Bank and address of each metric are given in Interface, section Windows and runs.

Ranking
~~~~~~~

The ranker keeps the best eight offers of the run. Its order and tie rule are those of Interface, section Ranker.

Samples, windows and runs
-------------------------

The sample bus, the one-sample holding register and the overrun rule are defined cycle by cycle in Interface, section Sample bus. In the sequencer the port is registered once, and the holding register releases its sample to the delay lines in the cycle in which the slot issuer is idle or issues slot 71. A sample that finds the register full is dropped whole.

The delay lines are not reset. After a compute reset the sequencer counts shifted samples and reports ``STATUS.PRIMED`` at 128. A window opens only when the block is primed, so all taps that a lag reads hold samples shifted after the reset. Reset-state contents cannot reach a metric, and unknown values in simulation cannot reach a valid slot.

Windows, lags, strobes that open nothing, the end of a run and abort follow Interface, sections Windows and runs and Requests that meet. A run ends when its last slot has been written to its bank and offered to the ranker. Abort clears the valid bits in flight in the cycle it takes effect, before a new start is accepted.

Latency
-------

``DONE_LATENCY`` is the number of ``clk`` cycles from the port cycle ``c`` of a run's last lag sample to the first cycle in which ``IRQ_STATUS.DONE`` is 1. It is the sum of the stage depths below. A unit's depth counts from the cycle in which the last slot's valid bit is at its input to the cycle in which it is at its output.

.. list-table::
   :header-rows: 1
   :widths: 28 26 26 20

   * - stage
     - from
     - to
     - cycles
   * - sample input and holding register
     - port cycle ``c``
     - shift in cycle ``c+2``
     - 2
   * - slot issue
     - shift
     - issue of slot 71
     - 72
   * - coefficient read and correlator
     - ``slot_valid``
     - ``seg_valid``
     - ``D_corr``
   * - phase aligner
     - ``seg_valid``
     - ``aligned_valid``
     - ``D_align``
   * - combiner
     - ``aligned_valid``
     - ``metric_valid``
     - ``D_comb``
   * - bank 8
     - ``metric_valid``
     - ``offer_valid``
     - ``D_bank``
   * - ranker, run end and register update
     - ``offer_valid``
     - ``IRQ_STATUS.DONE`` at 1
     - ``D_done``

``DONE_LATENCY = 74 + D_corr + D_align + D_comb + D_bank + D_done``. The RTL has ``D_corr`` = 5, ``D_align`` = 8, ``D_comb`` = 3, ``D_bank`` = 4 and ``D_done`` = 4, so

::

   DONE_LATENCY = 98

The sum assumes that the last lag sample shifts in cycle ``c+2``. That holds when the slot issuer is idle or issues slot 71 in that cycle, as it does with samples 72 cycles apart. A last lag sample that waits in the holding register sets ``DONE`` later by the cycles it waited. The testbench measures the figure in each run that ends and fails on any difference.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 18 14 18 38

   * - clock
     - period in ``func``
     - period in ``shift``
     - uncertainty (setup, hold)
     - registers
   * - ``clk``
     - 904.2 ps
     - 10 ns
     - 27 ps, 8 ps
     - everything except the configuration half of the bridge
   * - ``cfg_clk``
     - 4.069 ns
     - 10 ns
     - 120 ps, 120 ps
     - the bridge's port side and its configuration-domain handshake state

Setup is timed at SS, 0.63 V, 100 C and hold at both SS and FF, with 5% OCV on cells and nets. The SRAM views exist at one corner only, so instances of both SRAMs carry a 10% derate instead.

There are two modes. In ``func``, ``scan_en`` and ``scan_mode`` are held at 0 by case analysis. In ``shift`` both are held at 1 and the tester drives both clock ports with the same 10 ns waveform, so the scan chain crossings between the two clocks are timed as synchronous paths through their lockup latches in that mode. Clock names are the same in both modes.

The two clocks are asynchronous in ``func``. Only the bridge crosses between them, with a four-phase level handshake. The configuration half captures a request and holds address, write data and write enable stable while its request level is up. The compute half sees the level through an ``ssbs_sync`` two-flop synchronizer, performs the access, holds the read data and raises its acknowledge level, which returns through a second synchronizer. Both levels then return to 0 the same way. Each crossing path and both asynchronous reset inputs are bounded by ``set_max_delay -ignore_clock_latency`` of one compute period with ``set_false_path -hold``. Clock groups are not used. The held values are sampled at least two destination cycles after the level that qualifies them changes, so the bound leaves more than a cycle of margin.

Three reset synchronizers serve the block. Each asserts asynchronously and releases after two edges of its clock, and ``scan_mode`` bypasses it so that the tester controls reset. All other registers take a synchronous reset from one of them, because no ASAP7 scan flop has an asynchronous reset.

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 54

   * - synchronizer
     - clock
     - input
     - resets
   * - ``u_rst_sync``
     - ``clk``
     - ``rst_n``
     - the compute domain
   * - ``u_rst_cfg_sync``
     - ``cfg_clk``
     - ``rst_n``
     - the handshake state of the bridge's configuration half, and ``cfg_ack``
   * - ``u_cfg_rst_sync``
     - ``cfg_clk``
     - ``cfg_rst_n``
     - the port side of the bridge (``port_req`` and ``cfg_ack``)

The configuration reset therefore leaves the handshake alone, and an access already taken completes once.

A synchronizer output falls at any point of a cycle. Where it reaches the next-state logic of registers that it does not reset, a fall just before an edge is seen by some of them and not by others, or leaves one metastable. We therefore use each output only as a synchronous reset in its own clock (and ``u_rst_cfg_sync`` also as the input of ``cfg_core_seen``), and every decision of the bridge's configuration half is formed from registers:

* ``take`` is ``port_req`` with the request level and the synchronized acknowledge level both at 0. It loads the request level and the held access.
* ``give_ack`` is ``port_req`` with the request level and the synchronized acknowledge level both at 1 and ``cfg_ack`` at 0. It loads ``cfg_ack`` and the port read data register.
* The request level falls on the registered ``cfg_ack``, which is the acknowledge actually given.
* The port read data register is not reset. ``cfg_rdata`` is that register ANDed with ``cfg_ack``, so its 32 bits never decide apart from ``cfg_ack``.

An assertion near an edge then changes only the flops that it resets, and ``cfg_ack`` is the only one of them whose value the rest of the bridge acts on. Whichever value ``cfg_ack`` takes, the request level follows it one edge later, and the outcome matches what the master saw. The table gives the outcome for each phase of an access, where edge ``g`` is the one at which ``give_ack`` is 1 and a reset counts as asserted before an edge when its synchronizer output has fallen by then.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - reset asserted before
     - ``cfg_rst_n``
     - ``rst_n``
   * - the edge that captures ``cfg_req`` in ``port_req``
     - not taken, and a new access after the release
     - taken after both resets end and performed once
   * - the edge that takes the request (``take`` at 1)
     - taken, performed once, acknowledged after the release
     - taken after both resets end and performed once
   * - any edge while the access runs inside
     - performed once, acknowledged after the release
     - not acknowledged, and performed after both resets end (a second time if the compute domain had performed it)
   * - edge ``g``
     - ``cfg_ack`` stays 0 and the request level stays at 1, so it is acknowledged after the release. If ``cfg_ack`` rises, the access is done.
     - ``cfg_ack`` stays 0 and the access is performed once more after both resets end. If ``cfg_ack`` rises, the access is done.
   * - edge ``g+1``, while ``cfg_ack`` is 1
     - the acknowledgement stands and the request level falls
     - the acknowledgement stands
   * - the take of a back-to-back request, which waits for the acknowledge level to fall
     - not taken, and a new access after the release
     - taken after both resets end and performed once

With ``cfg_rst_n``, ``port_req`` is 1 again at the third ``cfg_clk`` edge after the release, so a completed access is acknowledged at the fourth. The request level now falls one ``cfg_clk`` cycle after the acknowledge rather than with it, which delays the take of a request that follows closely on the last one by one cycle.

The bridge's compute half is held in reset by ``u_rst_sync`` and, after that, until the release of ``u_rst_cfg_sync`` has passed an ``ssbs_sync`` synchronizer into ``clk`` (``cfg_core_seen``). The configuration half clears its request level at a ``cfg_clk`` edge while ``u_rst_cfg_sync`` still holds it, so the compute half can never sample a request level from before the reset. Without this, an ``rst_n`` pulse shorter than a ``cfg_clk`` period let the compute half perform a held write, and the configuration half took the same request again after its own release. What each reset does at the ports is given in Interface, section Resets.

Valid, tag and control registers run on the free clock with their reset, so a reset does not wait on a closed gate. ``ICGx1`` gates behind ``ssbs_clock_gate``, with test enable on ``scan_en``, serve data registers only:

* the delay-line taps, enabled by the shift
* the two pass-through data stages, each enabled by the valid at its input
* data-path and bank data registers, enabled by the valid at their input
* each SRAM clock pin, opened for a bank only on its read and write cycles, and for the coefficient memory while slots or firmware accesses run

Timing budget
-------------

The stage budget at SS follows from the period and the LVT scan flop that all registers become.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - item
     - ps
   * - period
     - 904.2
   * - setup uncertainty
     - -27.0
   * - ``SDFHx1`` setup at 40 ps slews
     - -25.0
   * - ``SDFHx1`` clock to ``QN`` at 40 ps slew and 6 fF, with 5% late derate
     - -98.7
   * - OCV on about 150 ps of unshared clock path (estimate)
     - -15.0
   * - left for logic and wire
     - 738.5
   * - the same at nominal SS delay, after the 5% late derate
     - about 700

A stage holds no more than one of these:

* an 8b x 4b complex product with its add
* an 8-input slice of the adder tree
* half of an 18 x 18 product
* one constant multiply with its add and rounding
* one 20-bit add
* a 12 x 12 square
* a 16-bit saturating add with its lane merge
* an SRAM read with the wire to its registers

The SRAM read is 218 ps in Liberty, or 240 ps with the 10% derate, which leaves about 460 ps of wire and buffering to the capturing registers (estimate, typical-only view). The saturating add ends at an SRAM's write data, whose setup time (55 ps) and early clock take about 150 ps of its stage at SS, so its upper byte is added and saturated for both carries of the lower byte, which selects one at the end. The two loops of the phase aligner are each one of these items. SLVT cells may make up at most 35% of cells and go first on those loops. No multicycle path is used.

Port budgets count from the mean clock arrival at the registers. Each input is driven by ``BUFx4_ASAP7_75t_R`` and each output loads 10 fF, so the flow loads the RVT buffer library even though it places no RVT cell.

.. list-table::
   :header-rows: 1
   :widths: 26 38 16 20

   * - interface
     - ports
     - budget in ``func``
     - left at SS after uncertainty
   * - sample bus, window strobe
     - ``smp_valid``, ``smp_data``, ``ssb_strobe``
     - 400 ps in
     - 477 ps
   * - pass-through in
     - ``pt_in_valid``, ``pt_in_data``
     - 450 ps in
     - 427 ps
   * - pass-through out
     - ``pt_out_valid``, ``pt_out_data``
     - 410 ps out
     - 467 ps
   * - interrupt
     - ``irq``
     - 360 ps out
     - 517 ps
   * - register port in
     - ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``
     - 1.8 ns in
     - 2.15 ns
   * - register port out
     - ``cfg_ack``, ``cfg_rdata``
     - 1.6 ns out
     - 2.35 ns
   * - scan
     - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - 40% of the period
     -

In ``shift`` all ports have 40% of the 10 ns period. Each port has its register next to its pin, so the left-over time is spent on the input or output buffer and a short wire.

Floorplan
---------

Core size
~~~~~~~~~

Utilization is counted on the final routed database as standard cells and tap cells (no fill or decap) plus macros, over the core area. We derive the core from the routed area of full-5 (fourth pass, commit 3089142). The tap cells depend only on the rows and macros, so their count comes from the tapcell stage of the sixth pass.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - item
     - um2
   * - one ``fakeram7_64x256``, 33.25 x 46.8 um
     - 1,556.1
   * - nine ``fakeram_256x128``, 16.72 x 84.0 um each
     - 12,640.3
   * - standard cells on the final database (sign-off's cell area, full-5)
     - 11,661.7
   * - 6,389 tap and end-cap cells, 0.108 x 0.27 um each
     - 186.3
   * - routed area
     - 26,044.4
   * - core for 53%
     - 49,140.4

A 2:1 core of 49,140 um2 is 156.75 um tall, or 580.6 rows of 0.27 um. 581 rows is the least that holds the routed area within 53% (52.92%), while 580 rows would give 53.10%. We take 582 rows, which leaves 130 um2 (0.26 points) for a larger ECO round than full-5's. The core is then 582 x 0.27 = 157.14 um tall and twice that, 314.28 um, wide, which is 5,820 sites of 0.054 um. Its area is 49,386.0 um2, and the routed area of full-5 fills 52.74% of it (52.7% in sign-off's figure). A margin of 2.16 um on each side, a whole number of sites, rows and M4 tracks, gives the die of 318.60 x 161.46 um, or 51,441.2 um2. The floorplan script does not size the core from synthesis. x runs west to east.

``make unit-cells`` also prints the flops after synthesis of the sixth pass against the planned counts:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - flops
     - plan
     - after synthesis
   * - delay-line taps
     - 4,096
     - 4,096
   * - other lane registers
     - about 1,600
     - 2,083
   * - pass-through
     - 514
     - 514
   * - bank channels
     - about 1,700
     - 1,813
   * - elsewhere
     - about 2,600
     - 2,359
   * - total
     - about 10,500
     - 10,865

RTL freeze
~~~~~~~~~~

RTL freeze is declared at commit 7c42895, and the outline is fixed from then on. Later RTL changes need a reason from a report, a review or a failing test. The outline stays fixed through every later RTL change, which the run records list with their reasons.

Regions
~~~~~~~

The banks set the layout. Each stands upright, 16.72 um wide and 84.0 um tall, with its signal pins along one long edge on M4. They are placed in mirrored pairs whose pin edges face a shared 10 um channel, and the ninth bank has a channel of its own. The floorplan script rounds the bank width up to 16.74 um and the channels and the east strip up to 10.044 um, whole sites each. The field is therefore 4 x (16.74 + 10.044 + 16.74) + (16.74 + 10.044) = 200.88 um wide and 84.0 um tall, against the south edge. With the east strip, the correlator region gets the remaining 314.28 - 10.044 - 200.88 = 103.36 um at the west. Above the field and its 1.08 um macro halo the north strip has 72.06 um of rows.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 42 16

   * - region
     - x (um)
     - y (um)
     - contents
     - cell density
   * - correlator
     - 0 to 103.36
     - full height
     - lanes, adder tree, sequencer, coefficient SRAM, both pass-through stages
     - 47.3%
   * - SRAM field
     - 103.36 to 304.24
     - 0 to 84.0
     - nine banks, their read-modify-write logic in five channels
     - 39.8% in the channels
   * - north strip
     - 103.36 to 304.24
     - 84.0 to 157.14
     - phase aligner, combiner, metric bus, ranker, register file, bridge
     - 22.9%
   * - east strip
     - 304.24 to 314.28
     - full height
     - pass-through output buffers
     - 0.9%

A shared channel keeps 7.88 um of rows between the 1.08 um halos of its two banks, and the ninth bank's channel opens onto the east strip. The correlator region is the dense one. Densities are the standard-cell area (without taps) over each region's rows outside the macros and their halos, measured by cell centre on the global-route database of the sixth pass (commit fc69498), after the clock tree and its hold repair. Both pass-through stages sit at the west (section Pass-through), so the east strip holds only 35 cells.

In the correlator region the lanes are tiles, each holding its delay-line taps, select, coefficient register and product. They stand in two columns of 16 in a folded order so that each shift goes to a neighboring tile. Lanes 0 to 7 run north from mid-height in the west column, lanes 8 to 23 run south through the whole east column, and lanes 24 to 31 run north from the south edge in the west column, which puts lane 31 directly below lane 0. The segment wraps from lane 31 to lane 0 are then short, and only the 32-bit sample enters from the west pins, at lane 0. The adder tree and the sequencer sit east of the lanes, above the coefficient SRAM, next to the phase aligner at the west end of the north strip.

Macros
~~~~~~

All macros are placed unrotated (N, FN, S or FS), because ASAP7's M4 is right-way only and a rotated pin column has no access points. Both SRAM types have their pins on the west edge in N. The coefficient SRAM sits in the core's south-west corner, flush with the south and west edges, and is placed FN so that its pin column faces east into the lane array. The banks stand in the SRAM field along the south edge, west to east by hypothesis. Each even bank is placed FN and the odd bank after it N, so that a pair faces its channel from both sides, and neighboring pairs stand back to back. Bank 8 (FN) comes last and faces its own channel at the east end, beside the pass-through output strip. Placement scripts find the macros and ports by name and compute each position from the die and the macro sizes.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 40 10 40

   * - edge
     - ports
     - layer
     - position
   * - west
     - ``pt_in_valid``, ``pt_in_data``
     - M6
     - in the field's rows (y below 84 um), one row (0.27 um) apart
   * - west
     - ``smp_valid``, ``smp_data``
     - M4
     - just north of the pass-through pins, beside lane 0
   * - east
     - ``pt_out_valid``, ``pt_out_data``
     - M6
     - the same rows as the inputs
   * - north
     - ``clk``, ``rst_n``, ``ssb_strobe``
     - M5
     - above the correlator region
   * - north
     - ``cfg_clk``, ``cfg_rst_n``, ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``, ``cfg_ack``, ``cfg_rdata``
     - M5
     - above the bridge at the east end of the north strip
   * - north
     - ``irq``, ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - M5
     - between the two groups

Pass-through
~~~~~~~~~~~~

The pass-through keeps exactly two register stages inside the outline. Both stages sit in the western half near the input pins, and the 257 wires from the second stage to the output pins cross the whole block straight along M6, over the field. The placer put the second stage there in release 1.0, and we keep it there because the long output route protects the parent's hold. In release 1.0 the outputs' clock-to-output at FF is 330 to 479 ps, mostly the 310 um route, which leaves +77.1 ps of hold at the outputs against the reference register. A second stage beside the east pins would bring that to about 280 to 300 ps against the reference register's late arrival of about 262 ps plus 8 ps of uncertainty, or about -5 to +25 ps of hold, and the outputs would need hold buffers. Setup at the outputs would gain nothing (+84.1 ps), and the first stage, no longer held at the west edge by its partner, would lose setup at ``pt_in`` (+68.7 ps). Its pins sit one row apart, each near the middle of a row, so the supply via stacks that land on the rails stay off the bus tracks. Over the banks the M8 straps drop to the M5 straps through stacks that block M6 under each M8 strap, so the bus rows skip those bands. At the M8 pitch given in section Power grid and IR drop, about 74 um of the 84 um field height stays free, and the bus needs 257 x 0.27 = 69.4 um.

A 290 um M6 wire is about 3.4 kOhm and 51 fF with the platform's layer RC, or about 88 ps of wire delay. One repeater in a bank channel halves the run and keeps the slew low, and the stage-to-stage path then needs well under the 700 ps of a stage. Repeaters sit only in the bank channels and the strips. Both stages are port registers, so the clock tree must bring them, about 290 um apart, within the port-skew target of the mean.

Clock tree
----------

The clock enters at the north edge above the correlator, where most registers are. The trunk uses a non-default rule, and tree wires are estimated at M5 RC. The SRAM clock pins are taken off the tree builder and hung on separate gates.

.. list-table::
   :header-rows: 1
   :widths: 36 28 36

   * - item
     - target
     - measured
   * - ``clk`` insertion delay at SS
     - none
     - 436.4 ps mean, 412.8 to 457.6 ps (cts-4, third pass)
   * - skew between ``clk`` registers at SS
     - 60 ps
     - 44.7 ps (cts-4), 59.5 ps over all corners (full-5)
   * - ``clk`` port registers from the mean arrival
     - 30 ps
     - at most 21.6 ps (full-5)
   * - ``cfg_clk`` port registers from the mean arrival
     - 50 ps
     - at most 21.6 ps (full-5)
   * - SRAM clock pins
     - 70 ps before the registers that drive them
     - 73.5 to 81.7 ps before them at FF (cts-4)
   * - clock slew at the typical corner
     - 60 ps
     - 47.7 ps (full-5)

Sign-off holds each port register within the larger of 5% of the period and 30 ps of its clock's mean arrival. That is 45.2 ps for ``clk``, 203 ps for ``cfg_clk`` and 500 ps in ``shift``, so the targets keep some margin.

The SRAM inputs need 50 ps of hold, or 55 ps with the 10% derate (estimate, typical-only view). At FF, with 8 ps of hold uncertainty, data must arrive 63 ps after the SRAM's clock edge, while a register's clock-to-output there is only about 32 ps (30 ps derated). An SRAM branch 70 ps early turns that 33 ps shortfall into about 37 ps of margin for OCV and local skew, and saves about five hold buffers on each of the 1,506 SRAM inputs. Register-to-SRAM paths lose the same 70 ps of setup, so only short logic sits between the last register and an SRAM input. SRAM-to-register paths gain it.

Hold-buffer budget
~~~~~~~~~~~~~~~~~~

Release 1.0 added 7,067 hold buffers over its three rounds, 8% of its placed cells (runs/hold_buffers.rst). Most of them go to register pairs in neighbouring clock branches whose paths part high in the tree, so the 5% OCV on the unshared part stays in the hold check. Release 1.1 changes the tree and the scan order for those pairs and leaves the other groups alone. The budget below was written before the new tree was built, from release 1.0's trace.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - group
     - release 1.0
     - kept as is
     - release 1.1 budget
   * - ``cfg_clk`` paths (120 ps hold uncertainty), tree stage and ECO round
     - 1,233
     - yes
     - 1,233
   * - ``clk`` input ports, tree stage and ECO round
     - 872
     - yes
     - 872
   * - global-route round (traced, not timed)
     - 649
     - yes
     - 649
   * - ``clk`` register pairs parting at ``clk_center`` (lane groups across the quadrant line)
     - 448
     - no
     - 746 for all register pairs
   * - other ``clk`` register pairs (quadrant buffer, tap, one gate)
     - 3,865
     - no
     -
   * - total
     - 7,067
     -
     - 3,500

The register pairs therefore get 746 buffers in all three rounds together, against 4,313 in release 1.0. The lane gates hang on one lane trunk through four group buffers, so lanes in one group part below the group buffer and the folded order's group boundaries part just above the group buffers. The model of runs/hold_buffers.rst puts the check skew of neighbouring lanes near 8 ps at FF, against 21.3 ps, which leaves most lane shifts and scan links above the 5 ps margin without a buffer. Scan chains are stitched so that consecutive flops share a clock gate where placement allows, which takes the scan links off the lane-to-lane pairs.

In the release 1.1 build (runs/release_1_1.rst) the groups came out as follows, by ``make hold-trace`` on the tree stage and the first ECO round. ``cfg_clk`` paths took 1,206 and 35 (1,241 against 1,233), and ``clk`` input ports 804 and 25. Register pairs took 484 at the tree stage and 517 in the first ECO round, 1,001 against the 746 budgeted, mostly lane shifts within a lane group whose check skew is still 21 to 23 ps. The global-route round took 238, and a second ECO round 9, neither traced. The second round also adds a guard of 206 buffers on input-port hold paths, since each ECO route reroutes port nets that its round did not touch (section ECO rounds of that record). That is 3,524 in all, 24 over the cap. The input-port guard, which the budget did not foresee, is what the cap does not hold.

Hold repair may use the delay cells ``HB1xp67`` to ``HB4xp67`` and takes ``HB4xp67``, which gives the most delay per area (about 31 ps at FF), so a ``cfg_clk`` path, which needs about 120 ps for its hold uncertainty, takes a chain of about four. A block needs 4 to 6 ps of hold in hand for flat timing at a parent, so the block keeps a hold margin of 8 ps at FF beyond its hold uncertainty at every endpoint, and ``make hold-margin`` holds the final database to it in ``func`` and ``shift``. The tree and global-route rounds repair hold to 5 ps on estimated wires, and the first ECO round to 8 ps on extracted wires. Thousands of lane shifts and scan links leave routing a few ps above 5 ps, mostly lane shifts within a lane group, whose check skew is 21 to 23 ps at FF, so each ps of ECO margin above 5 ps costs a few hundred buffers: on one routed database the first ECO round added 400 cells at 6 ps and 882 at 8 ps (runs/release_1_5.rst, runs/release_1_6.rst). The second ECO round repairs what the first round's route took, and its own route takes hold again from nets that it reroutes without having touched them (up to 0.52 ps in release 1.5). No round follows it, so it repairs to 9 ps, the margin and a 1 ps guard. Each ECO round then reads the routed SPEF again and puts an ``HB1xp67`` ahead of each endpoint that its repair left below its margin at FF, since the repair times the nets that it touches from wire load models (runs/release_1_5.rst).

Power grid and IR drop
----------------------

The SRAM power starts from the estimated 2.0 mW for the coefficient SRAM and 0.6 mW per bank, to which Liberty adds 1.345 pJ on each clock edge and 0.129 mW of leakage. Both SRAM views are typical only, so all figures here are estimates. A clock pin that toggles in each cycle draws 2 x 1.345 pJ x 1.10592 GHz = 2.975 mW. A gated bank sees one read and one write per 72 cycles, which is 2/72 of that, or 0.083 mW. The coefficient SRAM is read in each slot and cannot be gated while slots run.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - memory
     - estimate (mW)
     - clock edges (mW)
     - leakage (mW)
     - total (mW)
   * - coefficient SRAM while slots run
     - 2.0
     - 2.975
     - 0.129
     - 5.10
   * - one bank, ungated
     - 0.6
     - 2.975
     - 0.129
     - 3.70
   * - one bank, gated
     - 0.6
     - 0.083
     - 0.129
     - 0.81
   * - all SRAMs, banks ungated
     -
     -
     -
     - 38.4
   * - all SRAMs, banks gated
     -
     -
     -
     - 12.4

We allowed about 20 mW for the standard cells and sized the grid for about 32 mW, or 46 mA per rail at the typical corner's 0.7 V. The sign-off power run of full-5 (fourth pass) measured 24.66 mW at TT on the workload run, or 35 mA per rail. Full-4 (third pass) measured 24.65 mW, of which 9.34 mW was in the SRAMs against the 12.4 mW above and 6.04 mW in the clock network. The SRAM share rests on the typical-only views and the specification's assumed SRAM power, so it is still an estimate. The coefficient SRAM alone draws 7.3 mA by the table above.

The specification's static IR-drop limit is 3% per rail at the typical corner, 21 mV on ``VDD`` and 21 mV on ``VSS``. It is the block's share. The parent grid's drop comes on top and is the parent's to budget.

.. list-table::
   :header-rows: 1
   :widths: 14 16 40 30

   * - layer
     - direction
     - use
     - starting value
   * - M1, M2
     - along the rows
     - standard-cell rails
     - 0.018 um, row pitch
   * - M5
     - vertical
     - over the SRAMs only, onto their M4 supply pins
     - 0.12 um at 2.16 um pitch
   * - M8
     - horizontal
     - mesh, feeds the M5 straps over the SRAMs
     - 0.48 um, pairs at 10.8 um pitch
   * - M9
     - vertical
     - mesh and supply pins, via stacks down to the rails
     - 0.48 um, pairs at 10.8 um pitch

No other power straps are placed on M3 to M7. Signals use M1 to M7. The supply pins are the M9 straps, and the IR-drop run feeds them where the parent grid lands, at the M9 pitch given in Interface, section Supplies and routing over the block. Of the 21 mV we plan 8 mV for the M9 and M8 mesh, 6 mV for the via stacks and rails, and 7 mV for the path from M8 through the M5 straps into the SRAM pins. The starting values are set against these shares, and the sign-off IR run decides them. In full-5 it measured 6.2 mV (0.89%) on ``VDD`` and 13.0 mV (1.85%) on ``VSS``, the latter at the west edge above the coefficient SRAM (2.4, 53.5 um). Like the power, they rest on the estimated SRAM share.

The grid that the flow builds differs from the starting values in three ways. The M9 straps are 1.6 um wide. The M8 straps stay over the SRAMs, because an M8 strap over cell rows covers the M2 rails beneath it and leaves their via stacks no room. The M9 pitch is a quarter of the bank-pair pitch, 10.881 um, so that one whole strap of each net lies over the rows of every bank channel. At 10.8 um the straps drifted against the channels, and a strap that covered a channel's rows only in part got no via stack, which left the channel between banks 0 and 1 fed from one net's far strap (6.2% of VDD in the second full pass).

Scan
----

Each flop outside the reset synchronizers becomes an ``SDFH`` scan flop through a project script, because the flow's scan replacement fails on ASAP7. ``SDFH`` has only ``QN``, like the ``DFFHQN`` that synthesis maps to, so the swap is one for one. With each ``SI`` taken from the previous ``QN`` the data inverts at each flop, and the shift simulation expects a bit to come out inverted after an odd number of flops.

* 16 chains of balanced length, 678 or 679 flops each in full-5, stitched by location after global placement, with heads and tails at the north pins.
* Within a chain the flops of one clock branch follow each other, branches of one gate come together, and after them those of one tile. The stitch forms the branches as the tree stage will (gate clones and free-register groups of at most 32). A link whose two flops part high in the tree sees about 20 ps of check skew at FF and needs a hold buffer.
* A chain changes clock domain only through a lockup latch (``DLLx1`` on the launching clock). The ``cfg_clk`` flops are gathered on one chain, so it crosses once each way.
* No chain ends on the first stage of a synchronizer, because that flop's captured value is unpredictable and would reach ``scan_out`` with no synchronization.
* The six flops of the reset synchronizers stay off the chains, because they have an asynchronous reset. ``scan_mode`` bypasses them.
* The SRAMs are not scanned. Clock gates are open during shift through their test enable on ``scan_en``.
* The scan ports exist in the RTL with ``scan_out`` tied low until the chains are stitched.

Verification
------------

The bit-exact Python model implements the rules above and writes the stimulus and expected results of each case. The self-checking testbench reads them, checks all metrics through bank readback, the eight results, ``irq``, the pass-through timing and each status bit, and measures ``DONE_LATENCY``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - run
     - what it checks
   * - ``workload``
     - samples every 72 cycles through several windows and sweeps, with ``FIGURE segments_per_sample N`` printed from ``SEG_COUNT`` (at least 72), single pass-through beats between idle cycles, and the activity for power
   * - ``dr1_quant``
     - points one unit either side of each quantizer boundary, the sliver ``10000 + 6684j``, ``z = 0`` and each axis
   * - ``quant_nearest``
     - equal samples on every tap, so that ``z(2) = -433434617 + 86225634j`` takes step 7 (metric 593 at every lag, ``RESULT0`` 0x80000251)
   * - ``dr2_round``
     - rotation rounding ties
   * - ``dr4_peak``
     - the strongest peak at lag 31 of the last SSB for hypothesis 8 heads the results, and bank readback in the cycle after ``irq``
   * - ``overrun``
     - a dropped sample is reported and every other metric stays exact
   * - ``strobes``
     - strobes before priming, in an open window and in a sample's cycle
   * - ``abort``
     - abort with slots in flight, then a new start
   * - ``rst_compute``
     - compute reset alone in mid-traffic and during an access, and an access in the first cycle after it
   * - ``rst_cfg``
     - configuration reset alone during an access, and an access in the first cycle after it
   * - ``collide``
     - the cases of Interface, section Requests that meet, with readbacks of each bank at nine offsets around its metric write cycle
   * - ``pss``
     - a PSS replica stored as ``conj(r[127 - i])`` gives its peak at the expected lag
   * - ``strobe_sample``
     - a strobe in a sample's cycle, one cycle after a sample, and one cycle after a sample that waits in the holding register behind slot 71, each with a peak at lag 0 that a lag count off by one moves to lag 1
   * - ``rank_ties``
     - nine equal metrics for eight places, a tie at 65535 between sums that saturate in different sweeps, and zero metrics entering an empty list
   * - ``rst_short``
     - ``rst_n`` low for less than a ``cfg_clk`` period at twelve phases of both clocks, with ``START`` held in flight, performed exactly once (no ``START_BUSY``)
   * - ``rst_sweep``
     - each reset alone at four offsets in every cycle of a ``START`` write, a coefficient write, a coefficient read and a register read, each performed and acknowledged exactly once, with ``cfg_ack`` and ``cfg_rdata`` at 0 in the reset

A run of the testbench may name several tests, separated by commas (``+test=saturate,rank_ties``), because sign-off allows twelve runs.

The bridge asserts in simulation that ``take`` and ``give_ack`` change only at a ``cfg_clk`` edge, in every run. Unit testbenches check the quantizer and the rotator against model vectors. Project scripts run a scan shift through each chain, a four-state reset simulation in which no control output is unknown after reset, and the floorplan checks (outline, utilization, pin sides, macro orientation, routing layers, chain count, SLVT share, and on the routed block hold buffers and placed cells). Results other than the measured figures above go to the run table.

Error interrupt
---------------

Sample-bus and strobe faults can raise ``irq`` (Interface, section Error interrupt). The register file holds the interrupt's two registers on the free-running leaf that clocks ``done``, ``irq`` and the sticky bits.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - register
     - next state, with ``rst_n`` clearing both
   * - ``irq_error``
     - set by ``overrun_event``, ``early_strobe_event`` or ``window_strobe_event``, else cleared by a write of 1 to ``IRQ_STATUS`` bit 1, else held
   * - ``irq_error_enable``
     - ``IRQ_ENABLE`` bit 1 on a write, else held
   * - ``irq``
     - ``done & irq_enable | irq_error & irq_error_enable``

The three events are the same registered pulses that set ``STATUS`` bits 8 to 10, so ``ERROR`` is set in the cycle in which those bits are. Read data bit 1 of addresses 0x004 and 0x005 returns the two registers. ``COEF_BUSY`` and ``START_BUSY`` are left out of the OR.
