Scan chains ordered by clock branch
===================================

In release 1.0 each chain took a stripe of the die, flops sorted by x, and ran a serpentine south through its west half and back north through its east half. Neighbouring flops on a chain were close together but often sat in different clock branches, such as two correlator lanes with their own shift gates. The record "Hold buffers of the sixth pass" finds about 20 ps of check skew at FF on such links, and 1,735 of the tree stage's hold buffers on ``clk`` scan inputs.

The stitch now forms the branches that the tree stage will build. These are the clones of each clock gate whose registers spread over more than 80 um (groups of at most 32 by bisection) and the free-register groups of at most 32 in each tile of the 8 x 4 grid. The stripes are cut from the flops sorted by the mean x of their branch, so a branch is split only where a stripe boundary falls inside it. Within a stripe the chain still goes south through the west half and north through the east half, and the flops of one branch follow each other. Branches of one gate come together, and after them those of one tile. Each branch is entered at the flop nearest the previous one, and a 2-opt pass over the flops of each branch and then over the branches of the chain shortens the path with both chain ends kept at their ports. The ``cfg_clk`` flops still sit whole on chain 15, placed at a cut between two branches, so the chains keep their two lockup latches. The synchronizer rule, chain lengths and the stripe-to-port mapping are unchanged.

The chain report now counts the links by where the two clocks part, and it forms the branches again on the legalized clock pins so that the counts are those that the tree stage will find.

Runs
----

Both columns use the detailed-placement database of a fresh build of commit e172bfb. ``stitch-1.0`` is that build's own scan stitch (release 1.0 script). ``stitch-branch`` is ``flow/scan_stitch.tcl`` of commit e748c66, run by hand as ``flow/flow.mk`` runs the stage, with ``-threads 4``. Its chain report reads:

.. code-block:: text

   10859 scan flops on 16 chains of 678 to 679 (spread 1), 2 lockup latches, 22472 um of stitching by distance, 9085 of 10843 links within one clock gate

   class  links  same_branch  meaning
   gate    9085         9080  one clock gate, same_branch on one clone of it
   tile    1664         1222  branches in one tile of the tree's 8 x 4 grid, same_branch behind one free-register buffer
   other     92            0  neither
   clock      2            0  a change of clock through a lockup latch

The release 1.0 chains were classified by a script outside the repository that walks the chains of a stitched database and forms the branches with the same rules. On the ``stitch-branch`` database it gives the figures of the chain report above. The stage itself, given the release 1.0 order, reports the release 1.0 figures within one link. On the tree-stage database of the same fresh build, 7,130 links of the release 1.0 chains join two flops of one built branch, which is the count that the rules predict.

.. list-table::
   :header-rows: 1

   * - figure
     - stitch-1.0
     - stitch-branch
   * - links within one clock gate
     - 6,200
     - 9,085
   * - of them on one clone
     - 6,182
     - 9,080
   * - links between branches in one tile
     - 3,869
     - 1,664
   * - of them behind one free-register buffer
     - 948
     - 1,222
   * - links that part outside their tile
     - 772
     - 92
   * - links through a lockup latch
     - 2
     - 2
   * - links off a shared branch (of 10,841 between flops of one clock)
     - 3,711
     - 539
   * - stitching by distance (um)
     - 22,898
     - 22,472
   * - longest link (um)
     - 94.7
     - 72.9
   * - links over 25 um
     - 26
     - 44
   * - lowest chain end (um, core top at 159.3)
     - 89.0
     - 89.5
   * - setup WNS and TNS at SS, ideal clocks (ps)
     - -36.3, -385.1
     - -40.2, -429.5
   * - stage run time (s)
     - 108 (8 threads)
     - 111 (4 threads)

The scan shift simulation (``tests/scan_shift.sh`` on the ``stitch-branch`` database and its chain report) passes: 16 chains of 678 to 679 flops, ``SCAN SHIFT PASS``, 66 s in all. The floorplan check on the same database passes its 15 items, chains included.

Findings
--------

The worst setup path at the stage moved because of the end of chain 1. Its last flop is now ``u_correlator.g_lane[31].u_lane.coef_q[0]_flop``, whose ``QN`` drives the 134 um net to the ``scan_out`` port buffer (25.1 fF, 321 ps slew, 176.7 ps), and it starts a path to ``product_q[11]`` at -40.2 ps. In release 1.0 this flop drove a 2.1 um link, and chain 1 ended on ``sample_held[3]`` of the same lane over a 136 um net, on a path with +83.8 ps. The tail nets of the western chains are this long in both orders, since their ports sit between x = 114 and 197 um. Setup is repaired in the tree stage.

The stage forms the branches on the detailed-placement pins. The two lockup latches, legalization and the mirroring pass then move the tree's split of some tiles, so 1,222 links share a free-register buffer where the order was made for 1,382. Without the mirroring pass a trial kept 1,293.

Not run
-------

- The clock tree and every later stage, so no hold buffer count, FF timing or routing figure exists for these chains. The gain in hold buffers is judged at the tree stage.
- Sign-off.
- The classification script, the trial without mirroring and the trial with the release 1.0 order ran outside the repository and are not committed.
