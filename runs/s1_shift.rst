S1: shift simulation through every chain
========================================

``scripts/shift_sim.py`` writes the netlist of the placed, stitched database, simulates it in
Icarus with the kit's cell models and the project's SRAM and clock-gate models, shifts a walking
pattern in at every ``scan_in`` and checks it at every ``scan_out``, with the chains' inversions
counted.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Time
   * - ``igr_port``, four chains of 3,061 or 3,062 flops, ``clk_shift`` at 4,848.485 ps
     - PASS
     - 2 min 8 s
   * - ``igr_port`` with chain 2 broken (``--break-chain 2``)
     - chain 2 FAIL, "behaves as a chain of 3060 flops", the others pass
     - 2 min 17 s
   * - ``igr_cluster``, 34 chains, the four phases made by the test controller
     - PASS
     - 32 min
   * - ``igr_cluster`` with chain 9 broken
     - chain 9 FAIL, the other 33 pass
     - 33 min

Chain 4n runs through partition n's chain 0 and on through the 371 scan flops of retiming group
n, which shares the partition's gate. Chain 32 holds the 180 flops on gate 8 and chain 33 the 104
fabric-domain flops. The 14 flops of the test controller and the synchronizer first stages stay
plain. These runs used the placed databases of an earlier RTL; the shift simulation of the final
netlists comes after routing.
