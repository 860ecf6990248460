SO3: sign-off of the C4 cluster (stopped once C5 had routed)
===========================================================

``signoff run signoff/igr_cluster.toml -j 4`` on the C4 cluster's final database and GDS
(merged with the partition GDS of E1), with the partition's E1 views. A first start, on the P6
views, was stopped when the partition's ECO changed its views. The run was stopped after 65
minutes, before mutants and DRC had ended, once C5 had routed; its log ends::

    PASS  placement, size, structure, design, grid, equiv, crossings, power, routing, bench,
          rtl, parasitics, corners, coverage, lvs, exceptions, constrained, sdc
    FAIL  macros       fail lef/igr_port: 6 differences from the LEF that the layout was made
                       with: the obstructions on LVTN, LVTP, RVTN, RVTP, SLVTN and 1 more
    FAIL  electrical   slew 43 pins over at SS, worst u_test.gen_gate[7].u_gate.u_icg/SE 0.877 ns;
                       port_buffers: 2288 ports meet logic with no buffer or pad between
    FAIL  slack        setup/func/SS -0.138 ns, u_test.gen_gate[7].u_gate.en to its clock gate's
                       enable, 7 endpoints; hold/func/SS -0.0277 ns, u_port4/scan_out[0] to
                       u_retime4, 926 endpoints (761 at TT, 255 at FF)
    FAIL  clocks       port_skew/func/SS 0.113 ns (at most 0.0485), 354 of 2631 port registers;
                       clock slew at TT 118 ps (at most 60) at rdrsp_data_p6[23]
    FAIL  ir           drop/VSS 2.37% (at most 1.9) at clkbuf_partition_7_1
    FAIL  gatesim      0 of 24: the partition RTL's checks armed from a random start

The configuration's own misses of an earlier partial run (``--only layout,timing``), eight
constant outputs and one unread input with no ``[[allow]]``, and 158 clock-domain crossings
with no ``[[crossing]]``, had been listed with their reasons before this run and passed in it.

What each failure led to is in run C5: the final abstract (``macros``), the final insertion
delay (hold), buffers for the south pins (``port_buffers``), the clock gate's enable register
beside its gate (setup), and the RTL checks' arming (``gatesim``).

The IR figure of this run is probably low, an inference that was not checked: the cluster's IR
check adds each partition's power from the partition's own run, and that run (SO2) was being
rewritten beside this one. The partial run before it, with the partition's earlier run in
place, read 6.38%, and SO4 reads 6.35%.
