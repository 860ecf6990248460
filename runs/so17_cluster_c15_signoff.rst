SO17: the cluster's sign-off on C15
===================================

``signoff run signoff/igr_cluster.toml -j 9 --record --out build/signoff/igr_cluster`` on the
final database, GDS and views of C15 (flow of ``01a6fe4``, on P12's views and SO15's report of
the partition), 01:12 to 02:09 on the run's day. A first attempt at 00:51 was stopped by the
kernel for memory at 01:00, while the flat timing of S4 (three sessions of 8.3 GB) and two
shift simulations ran beside it; the second ran beside the two simulations only. It wrote the
cluster's figures to ``runs/signoff.csv``.

Verdict::

    SIGNOFF OPEN igr_cluster (not signed off): 27 passed; open: slack, clocks; not applicable:
    frozen, antenna, rebuilt, faults, record

The items that decided, as SO17 reads them::

    PASS slack setup/func/SS 0.022215 ns, lane_data_p4[225] to u_port4/lane_data[225]
    PASS slack output_setup/func/SS 0.020607 ns, u_port3/cred_vl[2] to cred_vl_p3[2]
    FAIL slack hold/func/FF -0.002038 ns, lane_data_p3[105] to u_port3/lane_data[105]; 7 of 10360 endpoints miss
    PASS clocks port_skew/func/SS/clk_core 0.038806 ns (at most 0.048485), rdrsp_data_p0[141]$_DFF_P_/CLK at 0.7404, mean 0.7792; 0 of 2631 port registers over
    FAIL clocks slew/func/TT 63.52 ps (at most 60), rdrsp_data_p0[255]$_DFF_P_/CLK; 1 of 3886 pins over
    FAIL clocks port_skew/shift/SS/clk_core 0.14026 ns (at most 0.048485), scan_phase$_DFF_P_/CLK at 0.7642, mean 0.624
    PASS electrical slew/func/FF 0 pins over; worst desc_block_p1[0]$_DFFE_PP_/SE 0.2831 ns (at most 0.32)
    PASS ir 0.70% ; PASS drc 0 markers of the judged rules on 777 of 3,885 windows ; PASS lvs ; PASS levels

Against SO14 (C12): setup on the lanes +1.8 to +22.2 ps at SS (the credit outputs 55.5 to 20.6 ps), port skew in func 52.3 to 38.8 ps, hold
-0.95 ps on one internal endpoint to -2.0 ps on seven lane inputs of port 3 (the offset of the
top's registers, see the record of C13 to C15), clock slew at TT 94.1 ps at 2 pins to 63.5 ps at
one (C14 read 42.3 ps with the same tree stage; C15's lines differ, and the pin was not read
further). Coverage 99.9% of lines and 99.8% of branches, mutants 28 of 30 and 19 of 20,
gate-level 24 of 24.
