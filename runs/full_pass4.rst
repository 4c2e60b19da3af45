Fourth full pass
================

The fourth pass is one uninterrupted ``make signoff`` in a clean clone of commit 3089142 with an empty build folder, run under ``env -i`` with an empty HOME and signoff 1.6d. The RTL and flow are those of the third pass. Every step passed, and the sign-off run in it (full-5) ended SIGNOFF OPEN with only the M4.S.2 tool item open. The machine was slower than the one of the third pass, so the whole target took 5 h 17 min at eight threads, and a CI run shared the cores for the first 28 minutes.

.. image:: full_pass4.png
   :alt: Routed block, M2 to M7 only: coefficient SRAM at the south-west corner, nine metric banks along the south edge

Flow stages
-----------

.. code-block:: text

   stage          runtime  figures from the stage's own report (SS 0.63 V 100 C setup, FF 0.77 V 0 C hold)
   synth            114 s  75,330 cells
   place            863 s  setup +3.9 ps (CI run alongside)
   repair            61 s  setup +13.0 ps
   cts             1402 s  setup -14.9 ps, hold -2.4 ps; 5,079 hold buffers
   route_global    2292 s  0 overflow, 664,581 um, 84,837 cells; setup -12.1 ps, hold -4.1 ps
   route_detail    5300 s  0 router markers
   eco              450 s  3 slew buffers, 404 hold buffers, 1,137 nets touched, then the wires of
                           all 85,463 signal nets removed
   eco_route       4776 s  full detailed route, 0 router markers (13,288 after the first iteration)
   final            216 s  setup +11.6 ps (g_bank[8] wd_in[25]), hold +1.3 ps (cfg_addr[4])
   views            205 s  666 signal pins, supply pins on M9, read back
   signoff        ~2260 s  SIGNOFF OPEN, 27 checks pass, drc open under its tool row
   own checks      ~6 min  scan shift, four-state reset, layout 15 of 15, SLVT 6.4%, macro spacing

Global route came out 78 um longer than in the third pass, so the routed design and the ECO round differ slightly (404 hold buffers against 365). Synthesis and the clock tree gave the same counts.

Sign-off run
------------

.. code-block:: text

                      full-4 (third pass)    full-5 (fourth pass)
   setup_slack_ns     +0.0145                +0.0116   func SS: g_bank[8] old_metric[1] to its SRAM's wd_in[25]
   hold_slack_ns      +0.0029                +0.0014   func and shift FF: cfg_addr[4] to u_cfg_bridge port_addr[4]
   power_mw           24.650                 24.662    workload run, TT
   ir drop VDD        0.89%                  0.89%     6.2 mV
   ir drop VSS        1.86%                  1.85%     13.0 mV at (2.4, 53.5 um)
   clock skew         44.7 ps (SS)           59.5 ps   sign-off's figure, all corners
   port skew          20.9 ps                21.6 ps   at most 45.2 ps
   drc markers        210 M4.S.2             210 M4.S.2
   placed cells       85,205                 85,244
   utilization        52.7%                  52.7%

The hold path at FF starts at the ``cfg_addr`` port, whose input budget is 1.8 ns against ``cfg_clk``.

The SRAM abstracts in the GDS
-----------------------------

signoff 1.6d draws a macro that has no layout as its LEF pins and does not count the markers that lie among those pins. Our GDS script built each SRAM cell from its LEF, so both SRAMs had metal in the GDS, sign-off read them as drawn macros, and the deck checked the bank abstract's supply rails against its own signal pins. The platform's own streaming leaves the SRAM cells empty. ``flow/gds.py`` now does the same, and fails unless both SRAM cells are empty. On a copy of the script that keeps the LEF shapes it stops with ``the SRAM cells are not two empty cells``.

The final DEF of this pass was streamed again with the new script and ``signoff run --only drc,lvs`` ran on it (gds-check):

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 406 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_64x256, fakeram_256x128
   PASS  drc          4 of 4 items passed
           note: the deck ran on 109 of the die's 544 windows; --seed draws others
           note: nothing fails under the pending row ssbs:drc:rule/M4.S.2 in signoff 1.6d

``make gds`` then streamed the same database with the new script in the clean clone, and ``signoff run signoff/ssbs.toml --record`` (full-6) ran on it with no pending row:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1549 s
   PASS  routing      5 of 5 items passed, 2740 s
   SIGNOFF PASS ssbs: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its figures equal full-5's, and it wrote them to ``runs/signoff.csv``. The tool row and ``tests/check_macro_spacing.py``, which stood in for it, were removed, since the deck now checks the own M4 against the SRAM pins itself.

Not run
-------

- A DRC run over all 544 windows (the deck ran on 109).
- ``make signoff`` with the new GDS script from a clean checkout. Only the GDS stage and the sign-off run were repeated on this pass's final database.
- The lock check had no locked copy beside either clone, so it compared nothing in full-5 and full-6.
