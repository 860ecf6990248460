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
set clock_prepare flow/clock_spine.tcl
# The core clock's spine (flow/clock_spine.tcl): SLVT BUFx12, repeated at most
# every 140 um along the middle of the north strip, one tap for each pair of
# ports, a centre tap for gate 8 and the test controller; the spine's nets at
# double spacing on the clock layers
set spine_buffer BUFx12_ASAP7_75t_SL
set spine_segment 140.0
set spine_tap_ports 2
set spine_centre_offset 2.0
set clock_spine_ndr_layers M4:M7
set other_clock_ports {clk_fabric}
# With each gate above its partition's pin, one strong buffer beside the gate
# drives the pin where the gate stands this close to it
set partition_branch_single_um 20.0
set clock_hook flow/partition_clock.tcl
set partition_latency_report build/igr_port/reports/clock_latency.txt
set partition_balance_corners {SS FF}
# The ports' budgets count from the mean clock arrival at every register of
# the cluster, the partitions' included, which is what chip integration sees
# when it times the cluster flat (see the specification's clocking section).
# The top's own registers are balanced onto their partitions' registers, so
# the mean of the top's registers and the mean of all registers coincide and
# the cluster's sign-off and the flat check read the same reference. Earlier
# builds set the top's registers 35 ps ahead of their partitions' (one line
# buffer) so that the lanes passed against the top's own mean; that moved
# margin between setup and hold only, and is no longer done.
set partition_balance_offset_ps 0.0
set partition_clock_buffer BUFx12_ASAP7_75t_L
set partition_repeater_spacing 120.0
set partition_line_buffer BUFx4_ASAP7_75t_L
set partition_line_step 20.0
set partition_pin_step 22.0
set ungated_clock_port clk_core
# The phase marker's flop that drives scan_phase in shift (igr_test_ctrl),
# lined to the test controller's flops' mean, not to the partitions'
set shift_marker_register {u_test.phase_shift$_DFF_P_}
# The test controller's flops that run with the enable registers: the phase
# marker's shift flop, the slot count that the enables decode (three flops)
# and the capture count (two); the slot count's func copy stays with the
# registers
set shift_side_pattern {^u_test\.(phase_shift|slot\\?\[[0-9]+\\?\]|capture_pulses\\?\[[0-9]+\\?\])\$}
set shift_side_count 6
# A clock net with a load farther than this from its driver is left to the
# tree stage's repair (its longest wire for the clock buffers: 151 um)
set clock_keep_span_um 140.0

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

# Repeaters on the wire from the test controller to each gate's enable
# register (flow/partition_clock.tcl), at most 80 um apart. Repair keeps off
# them, so they are of the fastest threshold from the start: as LVT BUFx6f
# each piece of about 72 um took 50 ps at SS on trial C24.
set enable_wire_buffer BUFx6f_ASAP7_75t_SL
set enable_wire_step_um 80
