# Ingress cluster back-end settings

# Hardened views read by the back end, by corner
set view_liberty {
  SS build/igr_port/views/igr_port_ss.lib
  TT build/igr_port/views/igr_port_tt.lib
  FF build/igr_port/views/igr_port_ff.lib
}

# Clock tree: LVT buffers, wires estimated on M5
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_cluster_size 20
set cts_cluster_diameter 40
# Halve every leaf whose registers spread over more than 50 um
# (flow/clock_leaves.tcl). Without it C9's clock slew at TT reached 140.6 ps at
# 70 of 3,886 clock pins against 60 ps (SO9); on C8 the worst leaf buffer, a
# BUFx8 with 9 registers, drove 47.3 fF. The same split took the partition's
# from 95.8 to 34.5 ps (P9).
set cts_leaf_max_span 50

# Each partition's clock pin hangs on its gate by a strong buffer, and each
# gate's own registers wait behind a delay line for the partition's insertion
# delay, which the partition's final run reports
set detached_clock_masters {igr_port}
set clock_prepare flow/gate_placement.tcl
set clock_hook flow/partition_clock.tcl
set partition_latency_report build/igr_port/reports/clock_latency.txt
set partition_balance_corners {SS FF}
# The top's registers stand this far from their partition's registers on that
# mean, one line buffer (about 26 ps at SS, 15 ps at FF) earlier. A lane input
# is timed from the top register nearest the mean clock arrival (the port
# budget's reference) into the partition's clock pin; sign-off gives no
# reconvergence credit between the two clock paths, so the 5% OCV falls on
# both whole: on C10's global routes the lane inputs missed setup by 19.1 ps at
# SS (reference 916.2 ps late, partition pin 442.2 ps early), with 22.3 ps of
# hold to spare at FF, and the partitions' outputs into the top had 79.8 ps of
# setup at SS. Matched on the mean, the top's registers ran 5 to 27 ps behind
# their partitions' at SS and 10 to 24 ps ahead at FF on the tree's estimate.
# One line buffer (-20 ps) left the lane inputs +1.8 ps at SS on C12 (SO14);
# with the leaves trimmed (C14) the gates' registers stood 1 to 10 ps behind
# their targets (the lines correct only a half step), the core clock's mean
# 14 ps later at SS, and the lanes of port 4 read -12.2 ps on the routes,
# while the top's scan inputs into the partitions kept 13.2 ps of hold at FF
# and the partitions' credit outputs 68.5 ps of setup at SS.
set partition_balance_offset_ps -35.0
set partition_clock_buffer BUFx12_ASAP7_75t_L
set partition_repeater_spacing 120.0
set partition_line_buffer BUFx4_ASAP7_75t_L
set partition_line_step 20.0
set partition_pin_step 22.0
set ungated_clock_port clk_core
# The phase marker's flop that drives scan_phase in shift (igr_test_ctrl),
# lined to the test controller's flops' mean, not to the partitions'
set shift_marker_register {u_test.phase_shift$_DFF_P_}

# Hold margin at the fast corner, for the tree and routing repairs
set hold_margin_ps 10

# Hold repair takes the buffer with the most delay for its area. With the
# kit's xp cells kept out that is BUFx2 of RVT (12.8 ps at FF for 0.073
# um2), and run C8 ended with 5,024 of them, 12.61% of the top's cell area,
# 3,163 on the read-response data from the partitions into the top's
# registers (a path there read +30.3 ps of hold at FF behind two of them).
# The delay cell HB2xp67 of RVT has the same area and 18.2 ps at FF, so the
# top's repairs may take it, and only it, of the xp cells.
set index [lsearch -exact $dont_use {*xp*_ASAP7*}]
set dont_use [lreplace $dont_use $index $index \
  A*xp*_ASAP7* F*xp*_ASAP7* HA*xp*_ASAP7* HB1xp*_ASAP7* HB3xp*_ASAP7* HB4xp*_ASAP7* \
  HB2xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_SL HB2xp67_ASAP7_75t_SRAM I*xp*_ASAP7* M*xp*_ASAP7* \
  N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7*]
unset index

# Global routing keeps a quarter of every layer's tracks for detailed routing
set route_adjustments {M2-M7 0.25}

# Fill and decap, and the cells that the netlist leaves out
set fill_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R}
set physical_cells {FILLER* DECAP* TAPCELL*}
