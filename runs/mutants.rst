Mutants and the testbench
=========================

``signoff run --only mutants`` draws 30 mutants over all modules and 20 in control logic. The first draw on the full bench left four survivors. We added bench scenarios where a legal use of the ports can show the fault, and reasoned about the rest.

.. list-table::
   :header-rows: 1

   * - draw
     - all modules
     - control logic
     - verdict
   * - default, first bench
     - 29 of 30
     - 17 of 20
     - pass
   * - default, current bench
     - 29 of 30
     - 18 of 20
     - pass
   * - seed 2, current bench
     - 29 of 30
     - 18 of 20
     - pass
   * - seed 3, first bench
     - 25 of 30
     - not recorded
     - fail
   * - seed 3, current bench
     - 26 of 30
     - 18 of 20
     - pass

These mutants are caught by the extended bench:

* ``ssbs_bank.sv:92``, a firmware readback allowed in the bank's write cycle. The ``collide`` run now sweeps ``RB_ADDR`` reads over every phase of the 72-cycle schedule while the engine writes, and checks every metric afterwards and each read of a metric during its update against its value before or after the update.
* Seed 2, a lost hold of the bank's readback request (``collide``), and seed 3, bit 15 of a bank's new metric stuck at 0 (a constant stream added to ``saturate`` that drives every bank to 65535).

The survivors below show at no port in any legal scenario, and they stay listed:

* ``ssbs.sv:246``, ``correlator_busy`` stuck at 0. A lag's 72 slots are issued on consecutive cycles, so while the last slot is in the correlator the phase aligner already holds earlier slots of the lag and ``align_busy`` keeps the run open.
* ``ssbs_sequencer.sv:69``, CONFIG captured in every cycle instead of at start. A CONFIG write is ignored during a run, so the register cannot change while the copy is in use.
* Lost synchronous resets of valid bits in the bank and aligner (default draw ``ssbs_bank.sv:77`` and four more in seeds 2 and 3). The reset synchronizer holds reset for at least two edges, and each such bit is cleared by the stage before it or carries a tag that was reset to zero.
* The survivors of seed 3 are the quantizer's output valid stuck at 1 (the extra updates only reset the phase and sum registers, which the next group overwrites), a drain guard that counts 2, 3, 0 instead of 2, 1, 0 (it reaches 0 in the same cycle), two clock-gate test pins (only active with ``scan_en`` at 1), and a bridge acknowledge one ``cfg_clk`` cycle earlier after a configuration reset (Interface does not fix that cycle).
* The abort flush. Slots in flight reach the banks and ranker within about 22 cycles, the next START needs about 31 cycles to cross the bridge and clears the ranker, and Interface, section Requests that meet, leaves an aborted run's bank contents undefined. A design with the flush tied low passes every run.

The new checks have known limits. The readback sweep aims at each bank's write cycle from the stage depths in Plan, section Latency (26 cycles after the shift plus 8 per hypothesis), and allows 3 cycles early and 4 late, so a change of pipeline depth beyond that loses its aim without failing. A readback of a never-written word reads 0 in simulation, so the sweep counts only words that already hold metrics.

Draw on the sixth pass
----------------------

The RTL change for review item DR-14 changes the default draw. In the sign-off run of the sixth pass (full-7) the bench caught 27 of 30 mutants over all modules and 19 of 20 in control logic, and the check passed. We read the four survivors against the RTL, and none can be shown at the ports by a legal scenario:

* ``ssbs.sv:77``, ``rst_sync_n`` stuck at 1 in ``rst_sync_n & cfg_core_seen``. The ``cfg_core_seen`` synchronizer is itself reset by ``rst_sync_n``, so it falls with ``rst_sync_n`` and rises two ``clk`` edges after it. The AND term is therefore redundant in function and only guards against a glitch on the synchronizer's output.
* ``ssbs_regs.sv:183``, the clear of ``rb_wait`` on ``rb_done`` stuck off, so the wait flag stays set after the first readback. A bank answers only a readback request, and the register port holds every other access while a readback is pending, so the stale flag never meets an ``rb_done`` that the original would ignore.
* ``ssbs_regs.sv:230``, the coefficient completion condition stuck at 1 as the guard of ``acc_rdata``. The read data then follows ``coef_fw_rdata`` in cycles that complete no access, or that complete a readback write, whose data is 0 either way. The bridge takes ``acc_rdata`` only with ``acc_done``, so the ports see the same values.
* Control draw, ``ssbs_bank.sv:77``, the synchronous reset of a bank's ``read_valid`` lost. This is the class of lost valid-bit resets listed above.

No bench run was added for them, and the reasoning was not checked by a formal proof.

Release 1.3
-----------

The RTL of release 1.3 changes the draw again. In ``make signoff-function`` on its RTL the bench caught 27 of 30 mutants over all modules and 18 of 20 in control logic (two more proved equivalent), and the check passed. Four survivors are those argued above, at new line numbers (``ssbs_regs.sv:191`` and ``:238``, ``ssbs.sv:77``, ``ssbs_bank.sv:77``). The fifth was new:

* Control draw, ``ssbs_bank.sv:92``, ``~write_valid`` stuck at 1 in bank 5's readback grant, so a readback can read the SRAM in the cycle in which the engine writes a merged metric. Interface, section Requests that meet, allows a readback during a run. The earlier sweeps read words that were still 0 or the lag being updated, where the old value is an accepted answer. ``collide`` now places 81 readbacks, each bank at nine offsets around its write cycle, on words that the run does not write and whose lanes differ from the word being written. With the mutant on bank 5 it fails (``bank 5 address 32 reads 11 with its request 1 cycles from the write of lag 24, expected 17``), and it passes on the RTL.


Release 1.4
-----------

The RTL of release 1.4 (quantizer and bank add) changes the draw again. In ``make signoff-function`` on commit 121539a, and again in a CI run of e43ecf3, the bench caught 27 of 30 mutants over all modules and 18 of 20 in control logic (one more proved equivalent), and the check passed. Four survivors are those argued above (``ssbs_regs.sv:191`` and ``:238``, ``ssbs.sv:77``, ``ssbs_bank.sv:77``). The fifth is new:

* Control draw, ``ssbs_sequencer.sv:69``, ``run_start`` stuck at 1 as the condition of the load of ``run_ssbs_m1``, so that register follows the ``SSBS`` field of ``CONFIG`` in every cycle instead of taking it at ``START``. The register file ignores a ``CONFIG`` write while ``RUNNING`` is 1 (Interface, section Requests that meet), and ``RUNNING`` rises two cycles after the ``START`` write, long before the bridge can complete another access. The field therefore cannot change during a run, and the copy equals it whenever the sequencer reads it. It is argued equivalent at the ports, not proved, and stays listed.
