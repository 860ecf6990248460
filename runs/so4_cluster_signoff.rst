SO4: the cluster's whole sign-off
=================================

``signoff run signoff/igr_cluster.toml -j 6`` on the C5 cluster (final database, GDS merged
with the partition GDS of E1, partition views of E1), with the RTL and bench of commit
``869288c`` and the configuration committed with C5; 2 hours in all, most of it the DRC deck
on 777 of the die's 3,885 windows. Verdict::

    SIGNOFF FAIL igr_cluster (not signed off): 23 passed; failed: ir, drc, slack, clocks,
    electrical, levels, record; not applicable: frozen, antenna, rebuilt, faults

::

    PASS  lock, placement, size, structure, design, grid, crossings, equiv, macros, bench,
          parasitics, corners, coverage, power, routing, rtl, gatesim, lvs, exceptions,
          constrained, sdc, mutants, goals
    N/A   antenna, frozen, rebuilt
    FAIL  electrical   slew/func/SS: 13 pins over; worst u_test.gen_gate[7].u_gate.u_icg/SE 0.5203 ns
    FAIL  slack        setup/func/SS: -0.10204 ns, desc_ready_p0 to desc_valid_p0; 42 of 10363 endpoints
                       hold/func/FF: -0.009844 ns, scan_in[32] to u_regs.port_ready_status[2] SI; 104 endpoints
                       output_hold/shift/SS: -0.018861 ns, rdrsp_data_p7[229]; 132 of 2637 endpoints
                       hold/shift/FF: -0.000841 ns, u_retime4.regs_cfg_valid to port_cfg_valid; 1 endpoint
    FAIL  clocks       port_skew/func/SS/clk_core: 0.075786 ns (at most 0.048485); 447 of 2631 port registers
                       slew/func/TT: 179.22 ps (at most 60), u_retime0.regs_cfg_done$_DFF_P_/CLK; 68 of 3886 pins
    FAIL  ir           drop/VDD: 6.3471 % (at most 1.9), 40 mV at u_port0 (62.775, 170.218)
                       drop/VSS: 6.151 % (at most 1.9), 38.8 mV at u_port1 (193.671, 169.834)
    FAIL  drc          rule/V6.S.1-2-3: 43327 of 'Min. spacing between V6 : 45nm' at (501.11, 348.57)
                       and 43324 more; stock blocks have none (in the grid's via arrays, give
                       add_pdn_connect a wider -cut_pitch)
    FAIL  levels       igr_port: build/signoff/igr_port/report.json says FAIL
    ERROR record       runs/signoff.csv has no row for igr_cluster

Against the C4 cluster's run (SO3): ``macros``, ``gatesim`` (24 of 24), the port buffers and
the enable of clock gate 7 now pass; hold at SS and TT passes, and at FF the worst is -9.8 ps
on test-port inputs instead of -27.7 ps on the partition boundary. Mutants: 26 of 30 over all
modules and 15 of 20 in control logic (bars 26 and 14). Coverage 99.7% of lines and 99.6% of
branches.

The input setup misses carry hold buffers: on ``desc_ready_p0`` the flow's repair put seven
(five before the first gate), and the path then takes 0.42 ns after its 0.45 ns budget. The IR
check adds each partition's power of its own run (76.04 mW) at the partition's supply pins,
full-width M6 straps; the worst points lie at the middle of those straps. The worst clock slew is
on ``net5879``, a clock leaf to ``u_retime0.regs_cfg_done`` and eleven ``cfg_rdata`` registers,
which the global-route stage's ``repair_design`` drove through ``max_length5880`` from x = 214 um,
about 120 um from its registers. The cluster's record was not written (no ``--record``).

The V6 markers come from the core grid of ``flow/igr_cluster.pdn.tcl``, whose M2-to-M7
connection has no ``-cut_pitch``; its M6-to-M7 connection onto the partitions has one
(``{0.34 0.08}``). Correcting it changes the grid and so takes the cluster through routing
again.
