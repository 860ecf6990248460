SO18: the cluster's sign-off on C16b
====================================

``signoff run signoff/igr_cluster.toml -j 9 --record --out build/signoff/igr_cluster`` on the
final database, GDS and views of C16b (RTL and flow of ``e168aa9``, on P12's views and SO15's
report of the partition), 04:40 to 05:38 on the run's day. For its first 25 minutes two shift
simulations of C16b ran beside it; they were stopped once C16c was started, and were not
finished. It wrote the cluster's figures to ``runs/signoff.csv``; SO20 wrote them again.

Verdict::

    SIGNOFF FAIL igr_cluster (not signed off): 26 passed; failed: levels; open: slack, clocks;
    not applicable: frozen, antenna, rebuilt, faults, record

``levels`` failed because the partition's SO15 report was made on the RTL before the phase
marker change: the partition's bench is the cluster's bench and reads ``igr_test_ctrl.sv``.
The partition was signed off again on the changed RTL (SO19).

The items that decided, as SO18 reads them::

    PASS clocks port_skew/shift/SS/clk_core 0.013825 ns (at most 0.048485), u_test.phase_shift$_DFF_P_/CLK at 0.6233, mean 0.6371; 0 of 1 port registers over
    PASS clocks port_skew/shift/TT/clk_core 0.0081708 ns, u_test.phase_shift$_DFF_P_/CLK at 0.4638, mean 0.472
    PASS clocks port_skew/shift/FF/clk_core 0.0044985 ns, u_test.phase_shift$_DFF_P_/CLK at 0.3725, mean 0.377
    FAIL clocks port_skew/func/SS/clk_core 0.062468 ns (at most 0.048485), port_rdreq_vl[0]$_DFF_P_/CLK at 0.7252, mean 0.7877; 187 of 2631 port registers over
    FAIL clocks slew/func/TT 76.354 ps (at most 60), desc_vl_p0[1]$_DFFE_PP_/CLK; 9 of 3887 pins over
    FAIL slack setup/func/SS -0.004594 ns, lane_data_p0[225] to u_port0/lane_data[225]; 2 of 10364 endpoints miss
    PASS slack hold/func/FF 0.005877 ns, u_port0/rdrsp_data[188] to rdrsp_data_p0[188]$_DFF_P_/D
    PASS slack output_setup/func/SS 0.030652 ns, u_port3/cred_vl[2] to cred_vl_p3[2]
    PASS bench 16 of 16 ; gatesim 24 of 24 ; coverage ; mutants 28 of 30 and 19 of 20 (the same three survivors as SO17)
    PASS ir 0.7046% ; drc 0 markers of the judged rules on 777 of 3,885 windows ; lvs ; equiv ; rtl

What it showed: the phase marker's shift flop closes the shift-mode port skew at
``scan_phase`` at every corner (140.3 ps at SS on C15, SO17). C16b's tree, rebuilt on a new
placement, left the partitions' clock pins 40 ps apart (partition 0's earliest), and each gate's
registers followed their pin: the func port skew (187 registers of gate 0 early) and the lanes
of port 0 (timed from a register of gate 7 into partition 0's early pin) failed. Nine clock
pins stayed over the slew limit at TT: eight on a BUFx16f 68 um from its registers, which the
slew ECO had only stepped up, and one left 108 um from its buffer when the net's other register
moved to a copy. C16c takes up both (partition pins lined up again before each line correction;
the slew ECO gives every part far from its buffer a copy of its own).
