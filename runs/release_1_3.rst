Release 1.3
===========

Release 1.3 is a new implementation of the block at the frozen outline, from RTL that carries three changes:

- The phase quantizer takes the exact nearest multiple of 22.5 degrees. The previous rule, the rotator-constant projection of Plan (section Phase quantizer, before this release), put its boundaries up to 0.0196 degrees from the exact ones, so ``z = 10000 + 6684j`` took step 1 instead of 2 and ``z(2) = -433434617 + 86225634j`` of the case ``quant_nearest`` took step 8 instead of 7 (metric 599 instead of 593). On random differential products the two rules part on about one step in 1,750, about one metric per window. Each boundary is now decided as the sign of ``y b - x a`` with a fraction ``a/b`` between the tangent's two nearest fractions of denominator up to 2^33, which is exact over the whole 34-bit range. The quantizer takes one more stage, so ``DONE_LATENCY`` is 98.
- The register bridge forms ``take`` and ``give_ack`` from registers only. Before, both took the reset synchronizer outputs, which fall at any point of a ``cfg_clk`` cycle, into the next-state logic of 79 registers that those resets do not clear, so one assertion near an edge could leave a mixed held access or an access performed twice (design review R3-1). The request level now falls on the registered ``cfg_ack``, and ``cfg_rdata`` is an unreset read-data register masked by ``cfg_ack``.
- The error interrupt of release 1.2 (Interface, section Error interrupt) is part of the RTL. Release 1.2 made it as an ECO on release 1.1.1's routed database; that ECO is not released, and its scripts in ``eco/`` run at commit 161c64c.

Constraints, limits, outline, pins, macro placement and every stage script are those of release 1.1.1, with one stage pair added after the second ECO route (section Port buffers).

.. image:: release_1_3.png
   :alt: Routed release 1.3 block, 318.6 x 161.5 um die: cell outlines, M5 wires and the SRAMs' placement blockages (flow/picture.py on the final DEF of run release-1.3)

Run
---

The layout run is ``make gds`` in this checkout from an empty build folder on the 15-core machine, followed by ``make views``, the project's own checks and ``signoff run signoff/ssbs.toml --record`` on the final database (run release-1.3 in runs/runs.rst). The stages ran from the inputs of commit fa4e25b. Later commits change the bench list in ``design.json`` and add the bridge's simulation-only assertion under ``ifndef SYNTHESIS``. ``make views`` then ran synthesis again on the RTL of 7e26efd, which wrote a byte-equal netlist, so no later stage ran again and the build stands for 7e26efd. The stages took 2 h 40 min with benches, mutant runs and a CI run beside them (tree 1,452 s, detailed route 1,950 s, ECO routes 1,612 and 1,659 s, both over the kept wires). This is not a release run in a clean clone.

Synthesis gave 78,641 cells (10,074.7 um2) against 74,390 (9,631.1 um2) for the same RTL with the previous quantizer, so the exact quantizer costs about 4,250 cells and 4.6% of the cell area. The quantizer alone grew from 3,467 cells (397.7 um2) to 7,721 (844.8 um2). On its own at SS it met setup with at least 306 ps per stage before placement.

.. code-block:: text

   stage            figure                                release 1.3         release 1.1.1
   tree             setup at SS / hold buffers            -29.5 ps / 2,690    - / 2,494
   global route     wire length / overflow                681,196 um / 0      658,756 um / 0
   global route     setup at SS / hold buffers            -19.6 ps / 247      -6.8 ps / 218
   detailed route   setup at SS / router markers          +20.0 ps / 0        +20.1 ps / 0
   first ECO round  hold at FF before / hold buffers      -20.8 ps / 1,387    - / 587
   second ECO round hold at FF before / hold buffers      +3.4 ps / 27        - / 6
   input-port guard hold buffers                          198                 211
   final            setup at SS / hold at FF              +18.0 ps / +7.5 ps  +5.0 ps / +6.6 ps

The tree's worst setup endpoints are bank 1's SRAM write data (``wd_in``), as in earlier releases, and after the route the worst is ``u_phase_align.qi_high[24]``, a half product of the differential multiplier ahead of the quantizer, at +18.0 ps. The first ECO round found hold at -20.8 ps at FF on the routed design and added 1,387 hold buffers, against 587 in release 1.1.1, mostly on correlator lane registers (``g_lane[26].u_lane.sample_held[7]`` is the last endpoint it repaired). We did not trace why the routed lanes lost more hold than in release 1.1.1.

Port buffers
------------

The first sign-off run on the final database ended ``SIGNOFF FAIL ssbs: 28 passed; failed: electrical``:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 702 s
           fail port_buffers: 32 ports meet logic with no buffer or pad between: cfg_rdata[0], cfg_rdata[10], ...

``cfg_rdata`` is now the bridge's read-data register ANDed with ``cfg_ack``, so each of its 32 ports meets an AND gate. The repair stage puts a buffer only at the four ports that met logic before, and synthesis buffers none. A new stage after the second ECO route, ``port_eco`` (``flow/port_eco.tcl``), puts a ``BUFx2`` at each ``cfg_rdata`` pin of the routed block, legalizes only the new cells (0 cells moved) and removes the wires of the 64 nets that they touch, and ``port_eco_route`` routes them over the kept wires with the ECO route's script. The first attempt of that route was killed by the kernel for memory (31 GB) while the first sign-off run was still working beside it, and it was run again alone.

Sign-off
--------

``signoff run signoff/ssbs.toml --record --out build/signoff/full`` on the final database after the port-buffer stage:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 885 s
   PASS  slack        42 of 42 items passed, 894 s
   figures: ... cell_area_um2=11983 wire_length_um=5.4898e+05 power_mw=24.417 period_ns=0.9042 setup_slack_ns=0.017957 hold_slack_ns=0.00712 ...
   SIGNOFF PASS ssbs: 29 passed; not applicable: frozen, antenna, levels, faults, record

The run wrote release 1.3's rows to ``runs/signoff.csv``. Setup is +18.0 ps at SS (``seg_q[12]`` to ``u_phase_align.qi_high[24]``), hold +7.1 ps at FF (the bridge's ``port_req`` scan link), power 24.42 mW at TT on the workload run (23.91 mW in release 1.1.1), IR drop VDD 0.87% (6.11 mV) and VSS 1.93% (13.5 mV). The RTL comparison proved 10,194 of 11,121 registers' next states and ran random runs for the rest. The bench caught 27 of 30 mutants and 19 of 20 in control logic. The project's own checks on the same database: ``make scan-shift`` (16 chains of 693 to 694 flops), ``make reset-xcheck``, ``make views-check`` and ``make slvt-check`` (6.9%) pass, and ``make layout-check`` fails on utilization alone (53.4%).

What failed or went unchecked
-----------------------------

- ``make layout-check`` fails on one item: utilization 53.4% of the core against the 53% of the requirements. The outline is frozen, so the exact quantizer's 4.6% more cell area and the extra hold buffers raise it. The check stays as it is.
- Hold buffers: 4,549 over all rounds against the plan's cap of 3,500 (3,516 in release 1.1.1). The first ECO round alone took 1,387 against 587. Not traced.
- Placed cells: above release 1.1's own cap of 82,000.
- The ECO rounds' 8 ps hold margin is held to 7.1 ps at sign-off (met against the 8 ps uncertainty); the port-buffer route took 0.4 ps from the bridge's ``port_req`` scan link.
- The build ran once. Repeatability rests on release 1.1.1's comparison of the same scripts and was not shown for this RTL, and no release run in a clean clone was made.
- The DRC deck drew only its default seed's windows, as in every sign-off run; no further seeds ran.
- The SRAM views are typical only, so power, IR drop and timing at the SRAM pins are estimates.
- The race that R3-1 removes needs real delays and is not simulated. The bridge's assertion checks the structure that prevents it.
- Four surviving mutants are argued equivalent at the ports and not proved (runs/mutants.rst).
