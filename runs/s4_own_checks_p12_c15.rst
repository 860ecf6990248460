S4: the project's own checks on P12 and C15
===========================================

Each check run by its make target in the project's build folder, on the final databases of the
partition of run P12 and the cluster of run C15 (flow of ``01a6fe4``, layout check of
``c0084fe``). The partition's own checks on P12 passed before (layout check, shift simulation
through its four chains, shift-mode IR 0.182%; records of P12 and S3) and P12 has not changed, so
they were not run again. ``make own-checks`` as a whole was not run.

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Result
   * - Layout figures, cluster (C15)
     - ``make layout-check DESIGN=igr_cluster``
     - PASS, 9 checks: outline as frozen, utilization 87.6%, SLVT 0.9% (154 of 17,271), hold
       buffers 2.71% (975 cells, 71.1 um2 of 2,620.4 um2), channels 9.666 um, 14,964 cells in
       the north strip and none outside but the 2,307 buffers, hold delay cells and ties of the
       south pins. Before ``c0084fe`` the north-strip check failed on three hold delay cells of
       lane pins (``hold6973``, ``hold7002``, ``hold7015``); its self-test still fails its bad
       report on the eight checks it expects (``make layout-check-selftest``)
   * - Shift simulation, cluster final netlist (C15) with the partition's (P12), 34 chains
     - ``make cluster-shift-sim SHIFT_ODB_igr_port=build/igr_port/6_final.odb
       SHIFT_ODB_igr_cluster=build/igr_cluster/6_final.odb``
     - PASS, 34 chains of 104 to 3,557 flops, 3,653 shift cycles with the test controller's four
       phases (1,821 s)
   * - Flat timing, C15's and P12's final netlists with the SPEF that sign-off extracted for
       each, SS and FF, every mode
     - ``make flat-timing FLAT_JOBS=3 FLAT_THREADS=2``
     - FAIL (exit 2), 6 sessions of 420 to 522 s, three at a time (1,001 s in all). Setup at SS
       -27.6 ps in func and capture on 116 endpoints (``lane_data_p4[225]`` into ``u_port4``'s
       deskew register); hold at FF in shift -16.3 ps on 420 endpoints (``rdrsp_data_p7[167]``,
       output hold 0 after a reference register inside ``u_port7``). Both are the ports'
       budgets, which count from the mean register clock arrival: timed flat that mean takes
       in the partitions' registers, which stand 35 ps behind the top's own. Register to
       register across the partitions' pins, setup is at least +109.2 ps at SS and hold at
       least +11.5 ps at FF in every mode; the lanes' hold at FF reads +10.8 ps flat
   * - Shift-mode IR, cluster (C15)
     - ``make cluster-shift-ir SHIFT_ODB_igr_port=build/igr_port/6_final.odb
       SHIFT_ODB_igr_cluster=build/igr_cluster/6_final.odb IR_THREADS=2``
     - PASS, worst drop 0.457% (VSS, 2.88 mV) against 1.9% at 349.4 mW (4.2 mW from Liberty and the activity of a shift simulation through the 34 chains, 345.2 mW for the partitions), fed at the bump record (409 s)

The flat timing read the netlist and SPEF that the sign-off command wrote for the cluster at
00:56 on the run's day, in its first attempt at SO17, which the kernel stopped for memory at
01:00 while three flat sessions (8.3 GB each) and two shift simulations (4.5 GB each) ran beside
it; the second attempt wrote them again from the same database.

The flat timing's summary (``build/flat/flat_timing.txt``)::

    corner mode       setup WNS      setup TNS  hold WNS     hold TNS  unconstr.  seconds
    SS     func          -27.60        -996.52     16.17         0.00          0      425
    SS     capture       -27.60        -996.52     16.17         0.00          0      420
    SS     shift          44.52           0.00     16.17         0.00          0      478
    FF     func          201.90           0.00      0.91         0.00          0      466
    FF     capture       201.90           0.00      0.91         0.00          0      471
    FF     shift         212.45           0.00    -16.29     -2373.56          0      522
