SO14: the cluster's sign-off on C12
===================================

``signoff run signoff/igr_cluster.toml -j 13 --record --out build/signoff/igr_cluster`` on the
C12 cluster (final database, GDS and views of C12; partition views and GDS of P12, partition
report of SO11), with the files of commit ``2722910`` and the pending rows of ``00df68d``, in
C12's own work tree; 19:25 to about 20:10 on the run's day, 1 h of it the DRC deck on 777 of
the die's 3,885 windows. It wrote the cluster's figures to ``runs/signoff.csv`` (22). Verdict::

    SIGNOFF OPEN igr_cluster (not signed off): 26 passed; open: slack, clocks; not applicable:
    lock, frozen, antenna, rebuilt, faults, record

``lock`` did not run in this work tree: its folder has no copy of the locked limits beside it
(``there is no ../shared/lock, so nothing was compared``); SO11 compared them in the main work
tree and passed. The other items::

    PASS  levels   igr_port: build/signoff/igr_port/report.json says PASS
    PASS  electrical slew/func/SS 0 pins over; worst _09899_/C 0.2882 ns (at most 0.32)
    PASS  slack setup/func/SS 0.001778 ns, lane_data_p0[225] to u_port0/lane_data[225]
    OPEN  slack hold/func/FF -0.000953 ns, cfg_rdata[151]$_SDFF_PN0_/QN to u_regs.port_rdata[23]$_DFF_P_/D; 1 of 10360 endpoints
    OPEN  clocks slew/func/TT 94.094 ps (at most 60), u_retime7.port_cfg_valid$_DFF_P_/CLK; 2 of 3886 pins over
    OPEN  clocks port_skew/func/SS/clk_core 0.052288 ns (at most 0.048485), rdrsp_data_p0[221]; 13 of 2631 port registers over
    OPEN  clocks port_skew/shift/SS/clk_core 0.14474 ns, scan_phase$_DFF_P_/CLK at 0.7771, mean 0.6324; 1 of 1
    PASS  ir drop/VDD 0.7046 % (at most 1.9), 4.44 mV at u_port0
    PASS  drc, lvs, routing, equiv, rtl, bench, gatesim (24 of 24), coverage (99.9% and 99.8%),
          mutants (28 of 30, 19 of 20), power (630.7 mW, each partition at SO11's 77.69 mW),
          crossings, constrained, sdc, exceptions, corners, parasitics, macros, grid, design

Against SO9 on C9: setup passes in every mode and corner (SO9: -26.3 ps on 88 lane inputs), the
worst now a lane input at +1.8 ps, so the margin that the one line buffer bought is thin; slew
passes (SO9: 0.391 ns at clock gate 7's clone); clock slew at TT is over at 2 pins instead of
70; ``levels`` passes, since the partition's report now judges the partition GDS that the
cluster merges; hold misses by 0.95 ps on one endpoint (SO9: +2.1 ps); the port skew in func
misses on 13 registers (SO9: 83), and in shift as before. The causes are in the C10 to C12
record and in ``signoff/pending``.

Own checks on C12 beside it: the layout check passes (87.6% utilization, SLVT 0.8%, hold
buffers 5.57%, channels 9.666 um); the shift simulation of C12's final netlist with P12's
passes through all 34 chains (``make cluster-shift-sim``, 1,994 s). Shift-mode IR and flat
timing did not run on C12.
