Second full pass
================

The second pass took the frozen RTL (7c42895) on the fixed outline from synthesis to GDS in one `make gds`, in a build folder that started empty, and then ran `signoff run signoff/ssbs.toml --record` on the result. The flow scripts are those of commit 06fddc9 up to detailed routing; the ECO, ECO-route, final and GDS stages are those of the commit that records this pass. Stage times are at eight threads (four for the tree and global route) on a 15-core machine.

.. image:: full_pass2.png
   :alt: Routed block, M2 to M7 only: coefficient SRAM at the south-west corner, nine metric banks along the south edge

Flow stages
-----------

.. code-block:: text

   stage          runtime  figures from the stage's own report (SS 0.63 V 100 C setup, FF 0.77 V 0 C hold)
   place            423 s
   cts (cts-3)      556 s  setup -13.5 ps, hold -5.7 ps; 4,163 hold buffers, 696 pads, 14 gate clones
   route_global     967 s  0 overflow, 660,908 um, 82,823 nets, 81,706 cells, SLVT 7.3%
   (grt-2)                 setup -0.8 ps (g_bank[4] wd_in[127]), hold -2.9 ps, 3 slew misses (333.4 ps at most, limit 320)
   route_detail    1870 s  0 router markers
   eco                     nets renamed, re-extracted: setup +5.8 ps, hold -5.8 ps, 0 electrical misses; no round
   final             86 s  setup +5.8 ps (g_bank[2] wd_in[114]), hold -5.8 ps (scan_in to u_sequencer.in_data[29] SI)

The clock-tree figures equal those of cts-2 to the tenth of a picosecond, since the scripts and netlist are the same and the thread count was pinned:

.. code-block:: text

   corner  mean_ps  min_ps  max_ps  skew_ps  port_registers  port_offset_ps
   ss        418.8   398.0   444.5     46.5             659            18.2
   ff        279.0   259.2   294.4     35.2             659            18.5

SRAM clocks lead their launch registers by 68.6 to 79.6 ps at FF and 90.7 to 144.2 ps at SS.

Clock nets without parasitics
-----------------------------

The detailed-route stage's own timing was wrong: its SPEF read-back warned STA-1652 on 836 nets, because the tree script names each buffer's output net after the buffer, and a SPEF reader takes ``clk_center:77`` for pin 77 of instance ``clk_center``. Those clock nets were timed without wires (setup +41.3 ps, hold -14.4 ps in that report). The ECO stage now renames every net that shares its name with an instance (suffix ``_n``) and extracts again; its read-back fails the stage if any STA-1652 remains. The tree script still makes the clashing names; they are mended after routing because a change to the tree script would have rebuilt the pass from the tree.

ECO round
---------

With the extracted routed design the repair round inserted 188 hold buffers and 2 slew buffers and removed the wires of 356 nets. The detailed router then crashed with a segmentation fault just after reading the guides, once in the same session and once in a session of its own (the ``eco_route`` stage). Run once more by hand, it passed that point but reported 766,325 violations at 30% and 1,214,095 at 60% of its first iteration, at 32 GB, and was stopped. The cause is not found. The round is switched off in ``flow/eco.tcl``, so the routed design passes to the final stage unrepaired, and its misses are listed as open.

A first attempt at the final database lost the router's patches: the ECO stage extracted before writing its database, and extraction drops them. Sign-off then found 22,927 M2 minimum-area markers, 30,293 V1-in-M2 enclosure markers and 12 wire ends missing from the GDS. The stage now writes its database before extracting, and the figures below are from that database.

Sign-off run
------------

``signoff run signoff/ssbs.toml --record`` on the final database (SIGNOFF_RESULT). Figures from its report:

.. code-block:: text

   setup_slack_ns   +0.0058  (func, SS: g_bank[2].u_bank.old_metric[0] to g_bank[2] SRAM wd_in)
   hold_slack_ns    -0.0099  (func and shift, FF: scan_in[0] to u_sequencer.in_data[29]/SI; 8 endpoints, -18.4 ps in all)
   power_mw         23.751   (workload run, TT)
   ir drop VDD      6.18%    (43.3 mV at 121.23, 7.83 um; limit 3%); VSS within the limit
   wire_length_um   533,050
   die_area_um2     50,579,  cell_area_um2 11,463, 74,425 cells after synthesis

Worst hold paths at FF in the functional mode:

.. code-block:: text

   -9.9 ps  scan_in[0] (input port clocked by clk) -> u_sequencer.in_data[29]$_DFFE_PP_/SI
   -2.7 ps  cfg_addr[0] (input port clocked by cfg_clk) -> u_cfg_bridge.port_addr[0]$_DFF_P_/D
   -2.1 ps  cfg_rdata[15]$_SDFF_PN0_ -> cfg_rdata[20]$_SDFF_PN0_/SI
   -1.5 ps  slot_tag[18]$_SDFFE_PP0P_ -> u_sequencer.slot_last$_SDFFE_PP0P_/SI

Worst setup paths at SS all run from a bank's read-back register into its own SRAM's write data, with 5.8 to 7.3 ps to spare.

IR drop
-------

The VDD drop gathers in the 7.9 um channel between bank 0 and bank 1 (x 120.6 to 128.5 um, below the banks' top edge at 86 um), where it reaches 35 to 43 mV; elsewhere it stays under 10 mV. In that channel the VSS strap lies wholly over the rows, but the VDD strap at x 127.16 to 128.76 um overhangs the rows' end at 128.52 um, so the grid placed no full via stack under it below the banks. pdngen instead added a 0.4 um M9 piece at x 124.56 um that runs only from the south edge to y 87.79 um. The channel's VDD current rises through that narrow piece, about 85 um long, to the full rails above the banks. The fix belongs in the power-grid script (straps placed to fit every bank channel, or an M8 mesh across the core, as the plan describes) and needs a new pass from the power grid.

Own checks on the final database
--------------------------------

- Scan shift simulation: 16 chains of 678 to 679 flops, each shifted and checked at ``scan_out``, 10,860 scan flops; passes (86 s).
- Four-state reset simulation: no unknown control output after any reset; passes.
- SLVT share: 5,985 of 81,706 cells (7.3%); passes.
- Layout check (``tests/check_floorplan.py``): 14 of 15 items. Utilization is 53.2% of the core (cells, taps and macros), against the plan's 45 to 53%. The check counted the filler cells on its first run on a filled database (97.5%); fillers are now left out, as the plan's definition leaves them out.
- Hand-off views (``make views``): abstract LEF, SDC, SS and FF timing models, each model written in a session of its own; the read-back passes (666 signal pins, supply pins on M9). The FF model's clock-to-output at ``irq`` is 262.7 ps at the smallest load, against 415.8 ps in the SS model.

Not run
-------

- The repair round of the ECO stage, and a DRC run over all 544 windows (sign-off's deck ran on 109 of them).
