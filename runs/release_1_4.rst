Release 1.4
===========

Release 1.4 lays the block out again at the frozen outline to bring utilization, hold buffers and placed cells within their figures, which release 1.3 missed (53.4%, 4,549 and 87,078). Function, formats, clock, pins, macro placement, constraints and limits are those of release 1.3. Four changes:

- The phase quantizer tests one boundary in place of two. Within the octant only the 11.25 degree boundary matters below 26.57 degrees and only the 33.75 degree one above, and the second is the first seen from the 22.5 degree line, so above 26.57 degrees the quantizer tests ``(x + y, x - y)`` against the 11.25 degree fraction (Plan, section Phase quantizer). The result is still the exact nearest step. One 77-bit compression tree of 17 rows and one carry-save register replace two trees of 17 and 19 rows and two registers.
- A bank's saturating metric add selects its upper byte, added and saturated for both carries of the lower byte, by that carry (Plan, section Timing budget).
- Hold repair may take every HB delay cell, and the ECO rounds repair hold to 6 ps in place of 8 ps (section Hold buffers).
- The ``cfg_rdata`` ports are buffered at the repair stage, so the port-buffer ECO stage pair of release 1.3 is left out of the flow. Its script stays as ``eco/port_eco.tcl`` and runs at commit 9c4c9d4.

.. image:: release_1_4.png
   :alt: Routed release 1.4 block, 318.6 x 161.5 um die: cell outlines, M5 wires and the SRAMs' placement blockages (flow/picture.py on the final DEF of run release-1.4)

Synthesis
---------

.. code-block:: text

                                  release 1.3        release 1.4
   cells after synthesis          78,641             71,050
   cell area after synthesis      10,074.7 um2       9,361.4 um2
   phase aligner (make unit-cells) 22,704 / 2,585 um2 16,473 / 1,985 um2
   banks (make unit-cells)        -                  9,422 / 1,181 um2

The quantizer alone came to about 1,700 cells, against 7,721 in release 1.3 and 3,467 for the rotator-constant rule of release 1.1.1.

Bank write data
---------------

The first build of the new quantizer (commit c9d1136), with the banks unchanged, failed setup at the tree stage. Its setup repair left 1,233 endpoints failing, 74.1 ps at worst, nearly all SRAM write data (``g_bank[1].u_bank.u_sram.u_macro/wd_in[104]``, -164.6 ps before repair). The path runs from the bank's ``old_metric`` register through a 16-bit ripple add (15 ``MAJx2`` in a row), the saturation and the lane merge into ``wd_in``, and the SRAM's clock leads the registers by 84 to 134 ps at SS by design while its setup time is 55 ps. Synthesis maps the add against the whole period, which it meets there, and the repair cannot restructure a carry chain. Release 1.3's tree had -29.5 ps on the same paths with another mapping of the same RTL. The build was stopped at global route.

The carry-select add took the worst bank path at placement from -72.5 ps to -26.4 ps (TNS -365.4 ps), and saturating both upper sums before the select took it off the three worst paths (worst -26.9 ps at the quantizer's ``partial_low_carry``, TNS -215.5 ps). All twelve bench runs pass.

Quantizer stages
----------------

The build of commit 121539a (carry-select bank add, quantizer choosing ``(X, Y)`` in its second stage) met the banks at the tree stage but stopped being useful at global route, where setup repair left 37 endpoints failing, 60.7 ps at worst, all in the quantizer's second stage (``u_phase_align.u_quant.partial_low_carry``, -72.0 ps before repair). That stage held the 35-bit compare of the 22.5 degree choice, whose select fans out to 69 operand bits, the adders, the compression and the 34-bit low carry. The build was stopped there.

Registering the operand pair in the fold stage (commit d6f9c83) moved synthesis from 71,050 to 76,906 cells and from 9,361 to 9,900 um2, 4,320 of the cells in the phase aligner and the rest spread over the lanes and the combiner, which would have missed the cell cap again, and that build was stopped during placement. Commit e43ecf3 registers ``x``, ``y`` and the choice, so the second stage starts its operand select from a register and holds the adders, the compression and the low carry (71,853 cells, 9,430 um2).

Scan stitch
-----------

On the new placement the scan-stitch stage stopped with ``FLW-0056``: ``u_cfg_bridge.request_seen_flop`` could not follow ``u_cfg_bridge.u_request_sync.meta_flop`` on a chain, since neither the flop ahead of the second stage nor the flop behind the first was of their domain. Both stages now take the places of the nearest two neighbouring flops of their domain, which keeps every domain's run unbroken (16 chains of 688 flops, 2 lockup latches).

Hold buffers
------------

``make hold-trace`` on release 1.3's first ECO round (the round's own extracted SPEF, margin 8 ps) found 1,387 buffers serving 1,455 pins, each chain a single ``HB2xp67``. Without their buffers 1,021 of those pins had between 5 and 8 ps of hold, 279 less than 5 ps and 79 less than 0. The tree and global-route rounds repair hold to 5 ps on estimated wires, and many thousands of lane shifts and scan links come out of routing a few ps above that, so the ECO round's margin, 3 ps higher, puts a buffer on each that falls short of it. The count follows how many of those links land below the margin, which is why it moved from 587 in release 1.1.1 to 1,387 with another placement.

The round was repeated on release 1.3's routed database and SPEF, in a session that runs only its repair steps, with other hold cells and margins:

.. code-block:: text

   hold cells          margin   hold buffers   hold after
   HB1, HB2            8 ps     1,387          +8.0 ps    (the flow's round, repeated exactly)
   HB1 to HB4          8 ps     1,350          +8.0 ps    (all HB4xp67)
   HB1, HB2            7 ps       934          +7.0 ps
   HB1, HB2            6 ps       544          +6.0 ps
   HB1 to HB4          6 ps       535          +6.0 ps

A block needs 4 to 6 ps of hold in hand for flat timing at a parent, and the second ECO round repairs what the first round's route takes from hold, so the ECO rounds now repair to 6 ps. In the tree round, ``cfg_clk`` paths, whose hold uncertainty is 120 ps, took 1,268 buffers for 545 pins in chains of up to seven ``HB2xp67`` (about 19 ps each at FF). Repair takes the cell with the most delay per area, which is ``HB4xp67`` (about 31 ps) once it is allowed, so those chains shorten.

Run
---

The build of record is ``make gds`` of commit e43ecf3's stage inputs in a working clone on the 15-core machine, followed by ``make views``, the project's own checks and ``signoff run signoff/ssbs.toml --record`` on the final database (run release-1.4 in runs/runs.rst). Its synthesis and every later stage ran from e43ecf3's inputs, and later commits change only documents, run records and ``views/``. Beside it, a clean clone of e43ecf3 under ``env -i`` with an empty HOME and an empty build folder ran ``make route_global`` at the lowest priority, and ``make digest-compare`` found the two builds equal at all 12 stages from synthesis to global route (the global-route database files differ in their bytes, as in release 1.1.1). The clean clone ran no routing stage and no ``make signoff``, for lack of time in the session, so the routed stages were built once.

.. code-block:: text

   stage            figure                                release 1.4         release 1.3
   placement        setup at SS (ideal clocks)            +15.5 ps            -
   tree             setup at SS / hold buffers            +9.7 ps / 1,661     -29.5 ps / 2,690
   tree             skew SS / FF, port-register offset    77.1 / 44.0 ps, 21.6 / 26.1 ps
   global route     wire length / overflow                641,903 um / 0      681,196 um / 0
   global route     setup at SS / hold buffers            -11.1 ps / 224      -19.6 ps / 247
   detailed route   setup at SS / router markers          +17.7 ps / 0        +20.0 ps / 0
   first ECO round  hold at FF before / hold buffers      -12.6 ps / 33       -20.8 ps / 1,387
   second ECO round hold at FF before / hold buffers      -2.3 ps / 12        +3.4 ps / 27
   input-port guard hold buffers                          61                  198
   final            setup at SS / hold at FF              +17.9 ps / -4.2 ps    +18.0 ps / +7.5 ps

The stages took 2 h 15 min from synthesis to GDS (tree 851 s, global route 1,012 s, detailed route 1,903 s, ECO routes 1,319 and 1,290 s), with a CI run and the clean clone's stages beside them.

The project's own checks on the final database pass: ``make layout-check`` (17 of 17 items: utilization 51.9% of the core, 2,359 hold-buffer cells, 77,464 placed cells without taps and fillers, 16 chains of 688 to 689 flops), ``make scan-shift``, ``make reset-xcheck``, ``make views-check`` and ``make slvt-check`` (6.7%).

.. code-block:: text

   PASS utilization: 51.9% of the core (cells, taps and macros), allowed 45 to 53%
   PASS hold buffers: 2359 HB delay cells, at most 3500
   PASS placed cells: 77464 cells without taps and fillers, at most 82000
   FLOORPLAN CHECK PASSED: 17 of 17 items hold

On release 1.3's final database the same check fails on utilization (53.4%), hold buffers (4,549) and placed cells (87,078).

Sign-off
--------

``signoff run signoff/ssbs.toml --record`` on the final database, after ``make views`` and with its views committed:

.. code-block:: text

   FAIL  slack        40 of 42 items passed, 631 s
           fail hold/func/FF: -0.004197 ns (at least 0), u_cfg_bridge.held_wdata[26]_flop/QN to u_cfg_bridge.held_wdata[23]_flop/SI; 1 of 23727 endpoints miss, by 0.004197 ns in all
           fail hold/shift/FF: -0.004197 ns (at least 0), u_cfg_bridge.held_wdata[26]_flop/QN to u_cfg_bridge.held_wdata[23]_flop/SI; 1 of 23725 endpoints miss, by 0.004197 ns in all
   FAIL  rtl          5 of 6 items passed, 920 s
           fail registers: 4 of 11035 registers' next states differ from the RTL: u_phase_align.step[0], u_phase_align.step[1], u_phase_align.step[2], u_phase_align.step[3]
           note: 1 registers of the RTL have no partner: u_phase_align.u_quant.partial_sum[42]
   figures: ... synth_cells=71843 ... cell_area_um2=11256 wire_length_um=5.2179e+05 power_mw=23.682 period_ns=0.9042 setup_slack_ns=0.017863 hold_slack_ns=-0.004197 ...
   SIGNOFF FAIL ssbs: 27 passed; failed: rtl, slack; not applicable: frozen, antenna, levels, faults, record

The run wrote its figures to ``runs/signoff.csv``. Setup is +17.9 ps at SS, power 23.68 mW at TT, IR drop VDD 0.95% (6.63 mV) and VSS 1.80% (12.6 mV), clock-pin slew 36.2 ps at TT, and port-register skew at most 26.5 ps at FF against 45.2 ps.

The ``rtl`` failure comes from synthesis. The top bit of the quantizer's compressed sum, ``tree_sum[76]``, is the constant 1 for every operand pair (the correction row fixes it), so Yosys replaced the flop ``partial_sum[42]`` by its value, and the check, which starts the RTL's copy of that register free, could not match the step that it feeds. A bit-level model of the tree gave 1 on 20,000 random operand pairs. ``signoff/ssbs.toml`` lists the register under ``[[retimed]]`` with that reason, and ``signoff run --only rtl`` then passed (7 of 7 items; 903 of 34,880 compare points rest on the random runs).

The hold miss is a ``cfg_clk`` scan link inside the bridge, and the second ECO round did not repair it. ``make hold-loss`` (FF only, on the round's database and its routed SPEF) has the link at -2.29 ps after the round and -4.20 ps after its route, which took 1.9 ps. The round's repair had changed or restored the net of ``u_cfg_bridge.held_wdata[26]`` and then timed it from wire load models (11.0 fF against 6.0 fF routed), so it reported the link met at +13.1 ps and the round's hold at +6.0 ps. Release 1.5 mends this in the ECO rounds (runs/release_1_5.rst).



What failed or went unchecked
-----------------------------

- Hold: the flow's final report has -4.2 ps at FF on ``u_cfg_bridge.held_wdata[23]_flop/SI``, a ``cfg_clk`` scan link that the second ECO round left at -2.3 ps while reporting it met (section Sign-off). Sign-off measures the same -4.197 ps in ``func`` and ``shift``. ``signoff/pending`` could not hold the row, since ``signoff`` accepts only rows of the locked list.
- Release run: ``make signoff`` was not run in a clean clone. The second build of e43ecf3 ran to global route only, so the routed stages, the views and the sign-off run rest on one build.
- The layout check counts 2,359 ``HB`` cells, and the four repair rounds and the guard reported 1,991 inserted buffers. Counted from the stage databases (the count of ``make hold-count``), the first ECO round added 396 cells where its repair message read 33, and the second 19 where it read 12; the tree and global-route rounds added one fewer each than reported.
- The DRC deck drew only its default seed's windows.
- The SRAM views are typical only, so power, IR drop and timing at the SRAM pins are estimates.
- Five surviving mutants are argued equivalent at the ports and not proved (runs/mutants.rst).
- Clock skew at the tree stage is 77.1 ps at SS, above the plan's 60 ps, as in earlier releases.

