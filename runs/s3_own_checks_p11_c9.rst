S3: the project's own checks on P11 and C9
==========================================

Each check run by its make target on the final databases of the partition of run P11 (in the
project's build folder) and of the cluster of run C9 (in C9's own build folder, whose partition
is P10's, so the cluster's checks below read P10's partition netlist and SPEF). ``make
own-checks`` as a whole was not run: in the project's build folder the cluster is C8's, older
than P11's views, and its targets would have rebuilt the cluster.

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Result
   * - Layout figures, partition (P11)
     - ``make layout-check DESIGN=igr_port``
     - PASS, 7 checks: outline as frozen, utilization 58.1%, SLVT 6.5% (4,527 of 69,458),
       hold buffers 3.58% (5,227 cells, 381.0 um2 of 10,636.4 um2)
   * - Layout figures, cluster (C9)
     - ``make layout-check DESIGN=igr_cluster``
     - PASS, 9 checks: outline as frozen, utilization 87.6%, SLVT 4.4% (844 of 19,273), hold
       buffers 8.03% (3,041 cells, 221.7 um2 of 2,760.2 um2), channels 9.666 um, 16,969 cells
       in the north strip and none outside but the 2,304 buffers and ties of the south pins
   * - Shift simulation, partition final netlist (P11), four chains
     - ``make port-shift-sim SHIFT_ODB_igr_port=build/igr_port/6_final.odb``
     - PASS, 4 chains of 3,108 and 3,109 flops, 3,205 shift cycles (211 s)
   * - Shift-mode IR, partition (P11)
     - ``make port-shift-ir SHIFT_ODB_igr_port=build/igr_port/6_final.odb IR_THREADS=2``
     - PASS, worst drop 0.182% against 0.5% at 43.1 mW (18.3 mW from the activity, 24.8 mW for
       the macros); its shift simulation through the four chains passed again
   * - Flat timing, C9's final netlist with P10's, the flow's SPEF of each, SS and FF, every
       mode
     - ``make flat-timing-final``
     - FAIL (exit 2), 6 sessions of 15 to 22 minutes, two at a time. Setup at SS -80.8 ps in func
       and capture: P10's SRAM inputs inside every partition copy, the misses that P11's ECO
       mended and this netlist predates; across a partition's pins -25.4 ps, ``lane_data_p7[225]``
       into ``u_port7``'s deskew register, as in sign-off (SO9). Hold at SS -4.4 ps (``desc_ready_p2``
       into ``desc_bytes_p2[8]``, -36.4 ps in all), at FF -4.0 ps on one endpoint (``scan_in[17]``
       into ``u_port4``'s ``cfg_rdata[22]`` scan input); S2 read -16.7 ps on 630 endpoints at FF.
       Shift mode passes at both corners (setup +7.6 ps, hold +4.6 ps at SS). Register paths
       across the partitions' pins pass (hold +4.6 ps at SS, +10.3 ps at FF, on the read
       response). No endpoint is unconstrained.
   * - Shift simulation and shift-mode IR, cluster (C9) with the partition's netlist (P10),
       34 chains
     - ``make cluster-shift-ir SHIFT_ODB_igr_cluster=build/igr_cluster/6_final.odb
       SHIFT_ODB_igr_port=build/igr_port/6_final.odb IR_THREADS=2``
     - shift simulation PASS, 34 chains of 104 to 3,557 flops, 3,653 shift cycles (8,230 s, with
       the activity window); shift-mode IR PASS, worst drop 0.457% against 1.9% at 328.0 mW
       (4.2 mW of the top's cells from the activity, 40.5 mW for each partition from its own
       report), fed at the bump record, the partitions' M6 pins taken as ideal (1,404 s); S2 read
       2.87% on C5

The four-state reset simulation reads the RTL, which is unchanged since S2; CI runs it on every
commit.
