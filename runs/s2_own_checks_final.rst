S2: the project's own checks on the final layouts
=================================================

The partition of run E1 and the cluster of run C5, each check run by its script or make target
on the final databases, netlists and SPEF files in the build folder. ``make own-checks`` as a
whole was not run: in the build folder of this pass, its make targets would have rebuilt both
levels (the cluster's stages there are older than the partition's views of E1).

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Result
   * - Layout figures, partition
     - ``make layout-check DESIGN=igr_port``
     - PASS, 7 checks: outline as frozen, utilization 55.5%, SLVT 0.4% (238 of 61,716), hold
       buffers 1.93% (2,548 cells, 185.7 um2)
   * - Layout figures, cluster
     - ``make layout-check DESIGN=igr_cluster``
     - FAIL hold_area, 10.03% (3,740 cells, 272.6 um2 of 2,718.4 um2); the other eight pass:
       outline as frozen, utilization 87.6%, SLVT 0.5%, channels 9.666 um, 17,210 cells in the
       north strip and none outside but the 2,324 buffers and ties of the south pins
   * - Four-state reset simulation, cluster RTL (with the change of commit ``869288c``)
     - ``make four-state``
     - PASS, 116 outputs known over 883 core cycles
   * - Flat timing, both final netlists and every partition copy's SPEF, SS and FF, every mode
     - ``make flat-timing-final FLAT_JOBS=2 FLAT_THREADS=2``
     - FAIL (exit 2), in about 35 minutes. Setup at SS -73.9 ps (51 endpoints, ``desc_ready_p0``
       into ``desc_valid_p0``, which carries hold buffers; the worst across a partition's pins
       -58.6 ps, ``u_retime7.port_cfg_valid`` into ``u_port7``). Hold at SS -7.3 ps (16
       endpoints, ``scan_in[32]``); at FF -16.7 ps (630 endpoints, lane inputs into each
       partition's deskew registers through the new port buffers), in shift at FF -21.3 ps. Shift
       mode at SS passes (setup +39.5, hold +1.8 ps). No endpoint is unconstrained.
   * - Shift simulation, partition final netlist (E1), four chains
     - ``scripts/shift_sim.py igr_port --odb build/igr_port/6_final.odb --activity``
     - PASS, 4 chains (11 min), with the activity window for shift IR
   * - Shift simulation, cluster final netlist (C5) with the partition's (E1), 34 chains
     - ``scripts/shift_sim.py igr_cluster --odb build/igr_cluster/6_final.odb --block-odb build/igr_port/6_final.odb``
     - PASS, 34 chains, 3,650 shift cycles (45 minutes)
   * - Shift-mode IR, partition
     - ``scripts/shift_ir.py igr_port``
     - PASS, 0.189% worst (VDD 0.181%) at 41.9 mW against 0.5%
   * - Shift-mode IR, cluster, fed at the bump record
     - ``scripts/shift_ir.py igr_cluster``
     - FAIL: VDD 0.686%, VSS 2.873% (18.1 mV at ``clkbuf_1_1_4_clk_core_regs``, (714.0, 340.7), in
       the north strip) against 1.9%, at 339.4 mW (4.0 mW of the top's cells, 335.4 mW of the
       eight partitions from the partition's own shift IR), with the partitions' M6 pins taken as
       ideal; activity from the cluster's final netlist (34 chains, toggle rate 0.468, 110
       minutes)
   * - Bump record against the grid
     - ``flow/bumps.tcl`` on C5's power grid, compared with ``signoff/igr_cluster.bumps.toml``
     - equal, 735 feed points a net on M9

On the C4 cluster, before C5: the shift simulation of its final netlist with the partition's
P6 netlist passed on all 34 chains (49 minutes).
