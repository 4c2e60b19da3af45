ECO route over the kept wires
=============================

Until commit 3034c8d the ECO stage removed the wires of every signal net after its repair round, and the ECO route was a full detailed route along the kept guides. It now removes only the wires of the nets on new, resized or moved cells, legalizes only the cells that need it, and routes the touched nets over the wires of all others. We tried the change on the fourth pass's routed database (full-5, commit 3089142) before it went into a full pass, with the same extracted SPEF and the same repair round, at eight threads for the router. Net counts come from ``flow/wire_diff.py`` (``make eco-wires``), which compares each net's wire geometry with the ECO stage's starting database.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - 
     - full-5 stage
     - trial 1
     - trial 2
     - trial 3
     - trial 4
     - 
   * - legalizer
     - whole design
     - whole design
     - incremental
     - incremental
     - incremental, rows' orientation
     - 
   * - hold margin
     - 5 ps
     - 5 ps
     - 5 ps
     - 8 ps
     - 8 ps
     - 
   * - hold buffers
     - 404
     - 404
     - 404
     - 1,728
     - 1,728
     - 
   * - cells legalized
     - 85,244
     - 85,244
     - 416
     - 1,766
     - 1,766
     - 
   * - nets touched
     - 1,137
     - 1,137
     - 400
     - 1,679
     - 1,679
     - 
   * - wires removed
     - all 85,463
     - touched only
     - touched only
     - touched only
     - touched only
     - 
   * - markers after iteration 0
     - 13,288
     - 939
     - not routed
     - 1,197
     - not routed
     - 
   * - router, elapsed
     - 69 min 18 s
     - 42 min 49 s
     - 
     - 41 min 42 s
     - 
     - 
   * - ECO route stage
     - 4,766 s
     - 3,184 s
     - 
     - stopped at the supply check
     - 
     - 
   * - markers at the end
     - 0
     - 0
     - 
     - 0
     - 
     - 
   * - nets rerouted
     - 29,067 (all removed)
     - 1,147
     - 
     - not compared
     - 
     - 

In trial 1 the router kept 85,453 of the 86,600 routed nets exactly as they were. It rerouted 1,147, which is 10 more than the 1,137 that the round touched, and routed 407 new nets. Trial 1 wrote no list of the touched nets, so the 10 were not told apart. In the full-5 stage every wire was removed, and 29,067 nets came back with a different geometry. The router's first iteration still visits the whole die, so the gain in time is about a third, 22.5 against 28.9 minutes for iteration 0 and 19.3 against 28.5 for iteration 1.

The incremental legalizer (trial 2) moved only the 416 new and resized cells, against a displacement of up to 9.7 um for some untouched cells in the whole-design run, and so touched 400 nets instead of 1,137.

Trial 3 also raised the round's hold margin from 5 to 8 ps. In the fourth pass the final hold at FF ended 3.6 ps below the round's margin, and a block needs 4 to 6 ps in hand for flat timing at the top. The round then buffered 1,728 endpoints, and the route converged in the same time. The supply check after the route failed:

.. code-block:: text

   [WARNING PSM-0039] Unconnected instance hold15883/VDD at location (85.077um, 56.160um).
   [ERROR PSM-0069] Check connectivity failed on VDD.

The incremental legalizer had moved ``hold15883`` into row 199, which is flipped (MX), and left the cell at R0, so its VDD pin lay on the VSS rail. It was the only cell in the design whose orientation did not match its row. The ECO stage now flips every such cell to its row after legalizing. In trial 4 the same round flipped that one cell, and ``check_power_grid`` found every shape on VDD and VSS connected. Trial 4 was not routed, because the full pass needed the memory.

DRT-1231
--------

The third pass's ECO route stopped in its first iteration with ``[ERROR DRT-1231] Pin g_bank[8].u_bank.word[68]_flop/SE does not have access point`` (runs/full_pass3.rst). Its log said that access points were computed only for the 4,693 pins of the changed instances, so the unchanged flop had none when the router ripped up its scan enable net. In trials 1 and 3 the router computed access for every instance:

.. code-block:: text

   #scanned instances     = 91643
   #unique  instances     = 371
   #stdCellPinNoAp        = 0

and neither trial met DRT-1231. We could not find out why the third pass's router reused its stored access points for unchanged instances, because that pass's database and logs are gone, and the pin's geometry could not be read again. The cause is therefore still open. As a guard, the ECO route catches DRT-1231, removes the wires of the net that the pin belongs to, and runs the router again, at most three times. This path has not run, because no trial raised the error.

Not checked
-----------

- Trials 2 and 4 were not routed.
- The timing of the trials was not extracted. Their figures stand only as a comparison of the stage.
