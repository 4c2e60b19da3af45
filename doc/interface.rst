Interface
=========

The block has one compute clock (``clk``, 1.10592 GHz) and one configuration clock (``cfg_clk``, 245.76 MHz). The two are asynchronous. Everything on this page is seen at the ports, and every rule needed to predict a port or a register bit is given here once. Cycle numbers count rising edges of the clock that samples the port.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 10 62

   * - port
     - dir
     - clock
     - function
   * - ``clk``
     - in
     -
     - compute clock
   * - ``rst_n``
     - in
     - async
     - compute reset, active low
   * - ``cfg_clk``
     - in
     -
     - configuration clock
   * - ``cfg_rst_n``
     - in
     - async
     - configuration reset, active low
   * - ``smp_valid``
     - in
     - ``clk``
     - sample bus valid
   * - ``smp_data[31:0]``
     - in
     - ``clk``
     - polarization 0 I in bits 7:0, polarization 0 Q in 15:8, polarization 1 I in 23:16, polarization 1 Q in 31:24, each two's complement
   * - ``ssb_strobe``
     - in
     - ``clk``
     - SSB window strobe, one cycle
   * - ``pt_in_valid``, ``pt_in_data[255:0]``
     - in
     - ``clk``
     - pass-through bus in (west edge)
   * - ``pt_out_valid``, ``pt_out_data[255:0]``
     - out
     - ``clk``
     - pass-through bus out (east edge)
   * - ``irq``
     - out
     - ``clk``
     - interrupt, level, active high
   * - ``cfg_req``, ``cfg_we``
     - in
     - ``cfg_clk``
     - register request and write enable
   * - ``cfg_addr[11:0]``, ``cfg_wdata[31:0]``
     - in
     - ``cfg_clk``
     - register word address and write data
   * - ``cfg_ack``
     - out
     - ``cfg_clk``
     - register acknowledge, one cycle
   * - ``cfg_rdata[31:0]``
     - out
     - ``cfg_clk``
     - read data with the ``cfg_ack`` of a read, 0 otherwise
   * - ``scan_en``, ``scan_mode``
     - in
     -
     - scan shift enable and test mode, 0 in functional operation
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     -
     - scan chains, with ``scan_out`` at 0 until the chains are stitched

Sample bus
----------

A sample is taken in every ``clk`` cycle in which ``smp_valid`` is 1 and the compute domain is out of reset. There is no back-pressure. Samples average one every 72 cycles.

Each accepted sample goes through a one-sample holding register into the two 128-sample delay lines, one per polarization. Tap ``i`` of a delay line holds the sample shifted in ``i`` samples before the newest, so tap 0 is the newest. The timing is exact and the testbench relies on it:

* A sample on the port in cycle ``c`` is offered to the holding register in cycle ``c+1``. It is taken if the holding register is empty at the start of cycle ``c+1``. Otherwise it is dropped whole (no shift, no lag, no slots) and ``STATUS.OVERRUN`` is set.
* A held sample shifts into the delay lines at the end of the first cycle ``x`` at or after ``c+2`` in which the slot issuer is idle or issues slot 71. The holding register is empty from cycle ``x+1``.
* If the shifted sample is a lag of an open window, its 72 slots are issued in cycles ``x+1`` to ``x+72``.

With samples exactly 72 cycles apart, each sample shifts in the cycle of the previous sample's slot 71, and slots run back to back. A sample that arrives between two regular ones is held and shifts at the next slot 71, so the following regular sample finds the holding register full and is dropped.

The delay lines are not reset. The block counts samples shifted since the compute reset, and is primed once 128 have been shifted (``STATUS.PRIMED``).

Windows and runs
----------------

Firmware writes ``CONFIG`` and then ``CTRL.START``. A run has ``SSBS`` windows per sweep and ``SWEEPS`` sweeps, taken from ``CONFIG`` at the start.

A strobe in port cycle ``c`` is judged against the state of cycle ``c+1``. It opens a window when a run is active, the block is primed, no window is open and the run still has windows to open. A window that it opens is open from cycle ``c+2`` through the cycle in which lag 31 is taken, and the block is primed from the cycle after its 128th shift. The next 32 samples taken into the holding register from a port cycle after ``c`` are lags 0 to 31 of the window. The window's SSB index counts windows within the sweep, from 0. Lags are counted on samples taken, so a dropped sample is never a lag.

A strobe that opens no window is ignored, with the status of the first row that matches:

.. list-table::
   :header-rows: 1

   * - condition at the strobe
     - status set
   * - no run active, or every window of the run already opened (including the run's last window while it is open)
     - none
   * - run active, not primed
     - ``STATUS.EARLY_STROBE``
   * - run active, window open
     - ``STATUS.WINDOW_STROBE``

Each lag's sample, once shifted, gets 72 slots. Slot ``t`` (0 to 71) computes segment ``s = t mod 4`` of polarization ``p = (t/4) mod 2`` for hypothesis ``h = t/8``. Each segment increments ``SEG_COUNT`` when its slot is issued (at 16 lanes its second slot), so segments that ``ABORT`` drops are counted. Each lag increments ``LAG_COUNT``. This is the 32-lane schedule. The 16-lane variant is described in Plan, section Sixteen lanes, and the arithmetic in Plan, section Arithmetic. For each hypothesis and lag the block forms one 16-bit metric and stores it in bank ``h`` at metric address ``a = 32 SSB + lag``, which is word ``a >> 3``, bits ``16 (a mod 8) + 15`` down to ``16 (a mod 8)``. The first sweep writes the metric. Each later sweep adds its metric to the stored one and saturates at 65535. During the last sweep (the only one when ``SWEEPS`` is 1) each stored result is offered to the ranker.

The run ends when the last lag of the last window has been written to its bank and offered to the ranker. In that cycle the ranker's list is copied into ``RESULT0`` to ``RESULT7``, ``STATUS.RUNNING`` falls, and ``IRQ_STATUS.DONE`` is set. ``irq`` follows ``DONE`` as given in section Error interrupt. ``DONE`` is set exactly ``DONE_LATENCY`` cycles after the port cycle ``c`` of the run's last lag sample, when that sample shifts in cycle ``c+2`` (the value is in Plan, section Latency).

Ranker
------

The ranker keeps the eight largest metrics offered during the run, each with its hypothesis, SSB and lag, sorted largest first. Candidates are offered in slot order (SSB, then lag, then hypothesis). A candidate enters the list only if its metric is strictly larger than the eighth entry's, or the list has fewer than eight entries. It is placed after every entry with an equal or larger metric, so of equal metrics the one offered first ranks higher. The list is cleared at the start of a run.

Register port
-------------

A request is ``cfg_req`` at 1 in a ``cfg_clk`` cycle, with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata``. The master holds all four stable until ``cfg_ack`` has been 1 for one cycle, through any reset of either domain. ``cfg_ack`` is 1 for one cycle per access, and for a read ``cfg_rdata`` carries the data in that cycle. A request still at 1 in the cycle after ``cfg_ack`` is a new access. With no reset, an access completes within 16 ``cfg_clk`` cycles, counted from the first cycle of the request to the acknowledge, both included. Accesses are performed one at a time, in order, in the compute domain.

Register map
------------

Addresses are word addresses. Unmapped addresses, and bits that no field names, read 0 and ignore writes. RW1C bits are cleared by writing 1. Reset values are those after ``rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 10 56

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x53534201
     - block identification
   * - 0x001
     - ``CTRL``
     - WO
     - 0
     - bit 0 ``START``, bit 1 ``ABORT``, reads 0
   * - 0x002
     - ``CONFIG``
     - RW
     - 0
     - bits 5:0 ``SSBS`` minus 1, bits 15:8 ``SWEEPS`` minus 1
   * - 0x003
     - ``STATUS``
     - RO, RW1C
     - 0
     - bit 0 ``RUNNING``, bit 1 ``PRIMED`` and bit 2 ``WINDOW`` are RO, and bit 8 ``OVERRUN``, bit 9 ``EARLY_STROBE``, bit 10 ``WINDOW_STROBE``, bit 11 ``COEF_BUSY`` and bit 12 ``START_BUSY`` are RW1C
   * - 0x004
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - bit 0 ``DONE``, bit 1 ``ERROR``
   * - 0x005
     - ``IRQ_ENABLE``
     - RW
     - 0
     - bit 0 ``DONE``, bit 1 ``ERROR``
   * - 0x006
     - ``SEG_COUNT``
     - RO
     - 0
     - segments issued since the last start
   * - 0x007
     - ``LAG_COUNT``
     - RO
     - 0
     - lag samples shifted since the last start
   * - 0x008 to 0x00F
     - ``RESULT0`` to ``RESULT7``
     - RO
     - 0
     - bits 15:0 metric, 20:16 lag, 26:21 SSB, 30:27 hypothesis, 31 valid
   * - 0x010
     - ``RB_ADDR``
     - RW
     - 0
     - bits 10:0 metric address, bits 15:12 bank, and a write starts a read
   * - 0x011
     - ``RB_DATA``
     - RO
     - 0
     - bits 15:0 the metric read by the last ``RB_ADDR`` write
   * - 0x800 to 0x9FF
     - ``COEF``
     - RW
     - kept
     - coefficient word ``(address - 0x800) >> 3``, bits ``32 k + 31`` to ``32 k`` for ``k = address mod 8``

Error interrupt
---------------

Sample-bus and strobe faults can raise ``irq``. ``IRQ_STATUS.ERROR`` is set in the cycle in which an event sets ``STATUS.OVERRUN``, ``STATUS.EARLY_STROBE`` or ``STATUS.WINDOW_STROBE``, in every such cycle, whether or not that ``STATUS`` bit was already set. The event's ``STATUS`` bit and ``ERROR`` are 1 from cycle ``c+3``, where ``c`` is the port cycle of the dropped sample or of the strobe. ``STATUS.COEF_BUSY`` and ``STATUS.START_BUSY`` come from firmware's own accesses and never set it. Writing ``STATUS`` does not change ``ERROR``, and writing ``IRQ_STATUS`` does not change ``STATUS``.

``irq`` is 1 in every cycle after one in which ``DONE`` and ``IRQ_ENABLE.DONE``, or ``ERROR`` and ``IRQ_ENABLE.ERROR``, are both 1. It is a register output. ``rst_n`` clears ``ERROR`` and ``IRQ_ENABLE.ERROR``, and ``cfg_rst_n`` changes neither.

Coefficients
------------

Coefficient word ``4h + s`` holds segment ``s`` of hypothesis ``h``. Its bits ``8k + 7`` to ``8k`` are the coefficient of tap ``32s + k``, with I in the low nibble and Q in the high nibble, each a 4-bit two's complement number. The lane multiplies the tap sample by the coefficient as stored. To correlate against a replica ``r``, firmware stores ``conj(r[127 - i])`` at tap ``i``. Words 36 to 63 are not read by the engine.

A coefficient write is a read-modify-write of the 256-bit word that changes only the addressed 32 bits.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - ``START`` while a run is active
     - ignored, ``STATUS.START_BUSY`` set
   * - ``START`` and ``ABORT`` in one write
     - abort only
   * - ``ABORT`` while a run is active
     - The run stops at once, its windows close, and slots in flight are dropped and write nothing more. No ``DONE`` is set, the results keep their values, and the bank contents of the run are undefined.
   * - ``ABORT`` while idle
     - no effect
   * - ``CONFIG`` write while a run is active
     - ignored
   * - coefficient read or write while a run is active
     - write ignored, read returns 0, ``STATUS.COEF_BUSY`` set
   * - ``RB_ADDR`` write while a run is active
     - The engine's bank accesses go first and the read takes the next free cycle. A metric being updated at that time reads as its value before or after the update (the order is free).
   * - RW1C write in the cycle a new event sets the same bit
     - the bit stays set
   * - write of 1 to ``IRQ_STATUS.ERROR`` in the cycle of an overrun or strobe event
     - ``ERROR`` stays set
   * - overrun or strobe event while its ``STATUS`` bit is already set
     - ``ERROR`` is set again
   * - ``COEF_BUSY`` or ``START_BUSY`` event
     - ``ERROR`` unchanged
   * - overrun in the cycle of an early or window strobe
     - each sets its ``STATUS`` bit, and ``ERROR`` is set
   * - strobe in the cycle of a sample
     - that sample is not a lag of the window
   * - sample while the holding register is full
     - dropped, ``STATUS.OVERRUN`` set
   * - ``RB_ADDR`` bank above 8
     - ``RB_DATA`` reads 0

Resets
------

Each reset is asserted asynchronously and released synchronously inside the block. Each domain leaves reset two edges of its own clock after the release, so the first sample, pass-through beat or ``cfg_req`` that it takes is the one at the third rising edge of its clock after the release (the fourth where the release meets the first edge). At power-up both must be asserted.

``rst_n`` resets the compute domain: run state, windows, priming, the holding register, slots in flight, every register of the map, ``irq``, the pass-through valids and the handshake state of the register bridge in both clock domains. It keeps the delay-line contents, the coefficient memory and the banks. While it is asserted no sample or pass-through beat is taken and no register access is acknowledged. An access in flight when it asserts is not acknowledged, and because the master holds its request, the access is performed once after both resets have ended, against the reset state.

The bridge's compute half leaves reset only after the release of ``rst_n`` has passed through the configuration half's reset synchronizer and back through a two-flop synchronizer in ``clk``. By then the configuration half has cleared its request level, so a pulse shorter than a ``cfg_clk`` period cannot let the compute half see a request from before the reset. The first access after the release is therefore acknowledged no earlier than two ``cfg_clk`` periods and two ``clk`` periods after it.

Each reset must be held asserted for at least 1 ns. This is above the minimum pulse width of the synchronizers' asynchronous clear at every corner, and no other relation between the reset width and the clock periods is needed.

``cfg_rst_n`` resets only the port side of the bridge. While it is asserted, ``cfg_ack`` and ``cfg_rdata`` are 0 and no new request is taken. A request is taken at a ``cfg_clk`` edge when ``cfg_req`` was already 1 at the edge before and the previous access has ended, which is the second edge of the request when the bridge is idle. At ``cfg_rst_n`` a request is therefore taken only if that earlier edge came before the assertion, and a request not taken is a new access after the release. An access already taken is completed inside the block exactly once. Its ``cfg_ack`` rises, with read data, at the fourth ``cfg_clk`` edge after the release (the fifth where the release meets the first edge), or later if the access has not completed inside the block by then. An acknowledgement that rose before the assertion stands, and the access is not acknowledged again. The compute domain does not see this reset.

Pass-through bus
----------------

``pt_out_valid`` and ``pt_out_data`` repeat ``pt_in_valid`` and ``pt_in_data`` exactly two ``clk`` cycles later. While ``pt_out_valid`` is 0, ``pt_out_data`` holds the last beat that reached the second stage, which can be one that ``rst_n`` dropped. ``pt_out_data`` is not reset and is unknown until the first beat has passed.

Integration notes
-----------------

The block is a flat hard macro of 318.60 x 161.46 um with signal pins on M4, M5 and M6 and supply pins on M9 only. The figures below are those of release 1.6 (run release-1.6, runs/release_1_6.rst). Clock and port figures come from ``flow/boundary_report.tcl``, the script of ``make boundary-report``, on the final database and SPEF of that build, the pin tables from the abstract of its ``make views``, and power and IR drop from the sign-off run on the same database.

Pins
~~~~

Pins on the west and east edges are listed from south to north, and pins on the north edge from west to east. Positions are pin centres in um from the die's south-west corner, y on the west and east edges and x on the north edge. Each signal pin is 0.5 um deep and one wire wide. The tables are generated by ``make pin-table`` from the abstract of ``make views``.

.. include:: pins.rst

Supplies and routing over the block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``VDD`` and ``VSS`` are the vertical M9 straps of the supply table, one of each net in every 10.881 um (a quarter of the bank-pair pitch). The parent's grid must land on every strap in rows 32.4 um apart, the first row 15.0 um above the die's south edge. The block's static IR drop was computed with a feed point at each of these landings and none elsewhere (the ``[power]`` sources of the sign-off configuration, written by ``flow/power_sources.tcl``).

.. list-table::
   :header-rows: 1
   :widths: 10 10 30 15 35

   * - net
     - straps
     - landing rows, y (um)
     - feed points
     - static drop at the typical corner (release 1.6 sign-off run)
   * - ``VDD``
     - 29
     - 15.0, 47.4, 79.8, 112.2, 144.6
     - 145
     - 0.95% (6.63 mV)
   * - ``VSS``
     - 28
     - 15.0, 47.4, 79.8, 112.2, 144.6
     - 140
     - 1.81% (12.6 mV)

The worst VDD point lies at a clock buffer near the middle of the die (``clkbuf_1_0__f_clk_free_5_2_0``, 203.3 um east and 89.9 um north of the south-west corner), and the worst VSS point at the west edge, 51.8 um above the south edge (``hold9966``), among the pass-through inputs' cells. The parent's own drop up to the landings adds to these figures, and the two levels share the 3% of the specification. The abstract obstructs M1 to M9 and the via layers V1 to V8 over the whole die and leaves V9 and Pad open, so the parent routes over the block on Pad only and lands its grid on the supply pins through V9.

Clocks
~~~~~~

Both clocks enter at the north edge, ``clk`` above the correlator and ``cfg_clk`` at the west end of the register port's pins. The parent balances its own tree against the insertion delays below. Delays are the rising edge at each sink, midway between the early and late arrival of the 5% derates, counted from the clock pin. Port registers are the registers behind every data input and ahead of every output. Sign-off holds each of them within 45.2 ps (``clk``) or 203 ps (``cfg_clk``) of its clock's mean arrival at all registers.

.. list-table:: Insertion delay in ps, release 1.6 (``make boundary-report`` on the final database)
   :header-rows: 1
   :widths: 12 8 24 30 26

   * - clock
     - corner
     - registers (min, mean, max)
     - port registers (min, max, most off the mean)
     - SRAM clock pins (min, mean, max)
   * - ``clk``
     - SS
     - 345.3, 376.9, 430.7
     - 352.9, 396.8, 24.0
     - 228.1, 296.2, 333.1
   * - ``clk``
     - FF
     - 233.2, 249.7, 280.7
     - 238.9, 276.3, 26.5
     - 159.1, 187.2, 205.6
   * - ``cfg_clk``
     - SS
     - 75.4, 77.5, 83.1
     - 75.4, 77.8, 2.1
     -
   * - ``cfg_clk``
     - FF
     - 43.6, 45.4, 47.9
     - 43.6, 46.0, 1.8
     -

``clk`` reaches 10,885 registers, 581 of them port registers, and the ten SRAM clock pins, which it reaches about 81 ps (SS) and 62 ps (FF) ahead of the registers on average. ``cfg_clk`` reaches 132 registers, 79 of them port registers.

Port timing
~~~~~~~~~~~

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output drives 10 fF. Each budget counts from the mean arrival of its clock at the block's registers. In the SDC this is the ``-reference_pin`` of the register nearest that mean. Seen from the block's clock pin, every budget therefore starts later by the mean insertion delay above. A minimum delay of 0 ps puts the parent's hold requirement at that mean arrival, so an input may change from then on and an output keeps its value at least until then. The hold margin at FF is what the block keeps beyond this, after the hold uncertainty of 8 ps on ``clk`` and 120 ps on ``cfg_clk``.

.. list-table:: Port budgets in ``func``, with the margins of release 1.6 in ps (``make boundary-report``)
   :header-rows: 1
   :widths: 28 10 20 10 14 18

   * - ports
     - clock
     - budget
     - minimum delay
     - setup margin at SS
     - hold margin at FF
   * - ``smp_valid``, ``smp_data``, ``ssb_strobe``
     - ``clk``
     - 400 ps in
     - 0 ps
     - +104.1
     - +26.9
   * - ``pt_in_valid``, ``pt_in_data``
     - ``clk``
     - 450 ps in
     - 0 ps
     - +30.1
     - +14.5
   * - ``pt_out_valid``, ``pt_out_data``
     - ``clk``
     - 410 ps out
     - 0 ps
     - +101.7
     - +86.2
   * - ``irq``
     - ``clk``
     - 360 ps out
     - 0 ps
     - +323.6
     - +75.7
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``
     - ``cfg_clk``
     - 1.8 ns in
     - 0 ps
     - +1,700.7
     - +17.6 (``port_addr[5]``)
   * - ``cfg_ack``, ``cfg_rdata``
     - ``cfg_clk``
     - 1.6 ns out
     - 0 ps
     - +1,821.1
     - +15.2
   * - ``scan_in``
     - ``clk``
     - 361.7 ps (40%) in
     - 0 ps
     - +203.8
     - +22.6
   * - ``scan_out``
     - ``clk``
     - 361.7 ps (40%) out
     - 0 ps
     - +284.7
     - +53.4
   * - ``scan_en``
     - ``clk``
     - 0 ps in, then at most 6 ns to the registers
     - no hold check
     - +4,010.0
     -
   * - ``rst_n``, ``cfg_rst_n``
     - ``clk``, ``cfg_clk``
     - 0 ps in, then at most 904.2 ps to the registers
     - no hold check
     - +794.3
     -
   * - ``scan_mode``
     -
     - held at 0
     -
     -
     -

The worst hold margin over all ports is +14.5 ps at FF, at the pass-through inputs (``u_passthru.stage1_data[69]``). Inside the block every endpoint keeps at least 8 ps of hold at FF beyond its hold uncertainty, in ``func`` and ``shift`` (``make hold-margin`` on the final database), and a parent's flat timing can count on that margin. The worst is +8.57 ps in the sign-off run, on the lane shift from ``u_correlator.g_lane[14].u_lane.tap_bits[115]`` to ``g_lane[15]``, which no port sees.

In the ``shift`` mode both clocks run at 10 ns, and every port has 4 ns (40%) in and out with a minimum delay of 0 ps.

Power and estimates
~~~~~~~~~~~~~~~~~~~

The block draws 23.70 mW at the typical corner in the sign-off run of release 1.6, of which 9.28 mW is in the SRAMs, 5.94 mW in the clock network and 0.22 mW in the hold buffers (``make power-shares``). The activity is that of the testbench's ``workload`` run on the final netlist in the ``func`` mode at the full rate of both clocks, with samples every 72 cycles through several windows and sweeps and single pass-through beats between idle cycles. It gives the activity of all 265,470 pins. The run has no cell delays, so glitch power is left out. Parasitics are extracted from the routed block.

Both SRAM views exist at the typical corner only. Their timing at SS and FF is that view with a 10% derate, and their power adds the specification's 2.0 mW for the coefficient SRAM and 0.6 mW per bank to the view's clock and leakage power. These figures therefore rest on the typical-only views and are estimates:

* the power figure and its SRAM share
* the static IR drop, which is computed at that power
* setup and hold at the SRAM pins, on the paths from a bank's read-back register to its SRAM's write data
* the lead of the SRAM clock pins over the registers that drive them

The port timing above and the clock latencies at the registers do not pass through an SRAM.

Reset and power-up
~~~~~~~~~~~~~~~~~~

The rules are those of section Resets. In order:

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - step
     - parent
     - block
   * - 1
     - applies the supplies with ``rst_n`` and ``cfg_rst_n`` asserted
     - the reset synchronizers clear at once, and the other registers at the next edges of their clock
   * - 2
     - starts ``clk`` and ``cfg_clk`` and holds each reset for at least 1 ns
     - takes no sample, pass-through beat or register access
   * - 3
     - releases ``rst_n`` and ``cfg_rst_n``, in either order, with both clocks running
     - each domain leaves reset two edges of its own clock after the release, so the first sample, pass-through beat or ``cfg_req`` that it takes is the one at the third rising edge of its clock after the release (the fourth where the release meets the first edge), and the bridge's compute half after the release of ``rst_n`` has been seen in ``cfg_clk`` and again in ``clk``
   * - 4
     - may start a register access
     - acknowledges it no earlier than two ``cfg_clk`` periods and two ``clk`` periods after the release of ``rst_n``
   * - 5
     - loads the coefficients, writes ``CONFIG`` and then ``CTRL.START``
     - is primed once 128 samples have been shifted in (``STATUS.PRIMED``), and opens windows from then on

Pass-through stages
~~~~~~~~~~~~~~~~~~~

The bus keeps exactly two register stages inside the outline, because the demodulator's latency budget counts on them. ``pt_out_valid`` and ``pt_out_data`` follow ``pt_in_valid`` and ``pt_in_data`` two ``clk`` cycles later. Both stages are port registers, so the first is timed against the 450 ps input budget and the second against the 410 ps output budget.

.. list-table::
   :header-rows: 1
   :widths: 8 34 26 16 16

   * - stage
     - registers
     - clock
     - placed, x (um)
     - reset
   * - 1
     - ``u_passthru.stage1_valid``, ``u_passthru.stage1_data[255:0]``
     - ``clk``, data gated by ``pt_in_valid``
     - 3.4 to 167.6
     - valid only
   * - 2
     - ``u_passthru.out_valid``, ``u_passthru.out_data[255:0]``, which drive ``pt_out_valid`` and ``pt_out_data``
     - ``clk``, data gated by ``stage1_valid``
     - 5.2 to 169.2
     - valid only

The positions are register centres on the final database of the sixth pass (commit fc69498), from the same report. Both stages lie in the western half, below y = 85 um, so the wires from the second stage to the east pins cross up to 310 um of the block inside the output budget.

Scan
~~~~

``scan_en`` and ``scan_mode`` must be held at 0 in functional operation. The 16 scan chains run between ``scan_in`` and ``scan_out`` at 10 ns in the ``shift`` mode.

Views
~~~~~

The hand-off views (abstract LEF, constraints, a late and an early timing model for each of the SS and FF corners, netlist and SPEF) are written by ``make views`` from the final database. Each timing model is written in a session with only its own corner loaded, and the clock ports carry no driving cell in the models, so that the parent times its own clock driver once.

The parent reads the two models of a corner as a pair, for example at SS:

.. code-block:: tcl

   read_liberty -max ssbs_ss_late.lib
   read_liberty -min ssbs_ss_early.lib

Both models hold the cell ``ssbs``, and each library is named after its file (``ssbs_ss_late``, ``ssbs_ss_early``, ``ssbs_ff_late``, ``ssbs_ff_early``). The clock-to-output arcs of the late model carry the block's latest arrival at each output, and those of the early model its earliest, so the parent's setup checks at the inputs that our outputs drive use the first and its hold checks the second. The setup and hold arcs at our inputs, the clock tree arcs and the output transition tables are the same in both models. Every arc is taken without the block's derates and port loads, and the parent applies its own derates to it.

OpenSTA writes clock-to-output arcs from the late arrival only. ``make views`` therefore writes the early model as a late one and moves each of its clock-to-output tables by the block's earliest arrival less the table's value at the port's own load, which keeps the load slope of the block's output driver. ``make views-check`` holds every clock-to-output arc of the late model to the block's latest arrival and every one of the early model to its earliest, at every output and at SS and FF, together with the setup and hold arcs at a sample of the inputs, each within 0.1 ps. The read-back of ``make views`` also times a parent that holds only the block through each pair, and its latest and earliest arrival at every output must be the late and early arc at the parent's load.

The abstract and models are committed in ``views/``, written by ``make views`` from the final database of release 1.6's build, which the ``make signoff`` of the release run built again and compared with them (runs/release_1_6.rst).

The GDS holds the ten SRAMs as empty cells named ``fakeram7_64x256`` and ``fakeram_256x128``, because the kit has no layout for them. Integration merges each memory's own layout into those cells.
