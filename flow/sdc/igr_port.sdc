# Port partition constraints (ps, fF)

# Pick the mode
if {![info exists sdc_mode]} {
  set sdc_mode $::env(SIGNOFF_MODE)
}

# Core clock, or the shift clock that the cluster's gate makes of it
if {$sdc_mode eq "shift"} {
  # The gate passes one high phase of the core clock in every five core cycles
  create_clock -name clk_shift -period 4848.485 -waveform {0 484.848} [get_ports clk]
  set_clock_uncertainty -setup 150 [get_clocks clk_shift]
  set_clock_uncertainty -hold 8 [get_clocks clk_shift]
  set clock clk_shift

  # The tester drives the test inputs at the start of slot 4 and samples
  # scan_out at its end. Its clock here is placed as a copy on phase 3 sees
  # it, rising on this partition's edge and falling one core cycle later:
  # that gives the inputs their hold and the outputs their setup at the
  # shortest. Copies on phases 0 to 2 see slot 4 start two to four core
  # cycles before their edge, and the cluster times each copy on its phase.
  create_clock -name clk_tester -period 4848.485 -waveform {0 969.697}
  set_clock_uncertainty -setup 150 [get_clocks clk_tester]
  set_clock_uncertainty -hold 8 [get_clocks clk_tester]
} else {
  create_clock -name clk_core -period 969.697 [get_ports clk]
  set_clock_uncertainty -setup 30 [get_clocks clk_core]
  set_clock_uncertainty -hold 8 [get_clocks clk_core]
  set clock clk_core
}
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test pins held per mode. The flow's own mode (flow) times the functional
# clocks with the test pins free, so that repair buffers the scan enable and
# sees the scan paths. Shift leaves them free too, so that their paths from
# the tester are timed.
if {$sdc_mode eq "func"} {
  # Functional mode: scan and test logic idle
  set_case_analysis 0 [get_ports test_mode]
  # Functional mode: scan chains closed
  set_case_analysis 0 [get_ports scan_en]
} elseif {$sdc_mode eq "capture"} {
  # Capture: test clocks on, chains closed for the launch and capture pulses
  set_case_analysis 1 [get_ports test_mode]
  # Capture: flops take their functional inputs
  set_case_analysis 0 [get_ports scan_en]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so they get 10% instead of 5%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]

# Port drivers and loads
if {![info exists ::abstract_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $clock]

# Lanes: the cluster budget of 500 ps outside the die, plus 60 ps for the
# cluster's wire to this pin and for the offset between the cluster's mean
# clock arrival and this partition's
set lanes [get_ports {lane_data* lane_sync* lane_valid*}]
set_input_delay {*}$outside -max 560 $lanes
set_input_delay {*}$outside -min 0 $lanes

# Credits: the cluster budget of 450 ps plus the same 60 ps
set credits [get_ports cred_*]
set_output_delay {*}$outside -max 510 $credits
set_output_delay {*}$outside -min 0 $credits

# Crossbar, configuration and reset pins meet a register of the cluster's
# north strip. The top keeps 400 ps for its clock-to-output, its
# wire down to the pin and the skew between the gated clocks, which leaves
# 540 ps to the partition's own pin-to-register paths after uncertainty.
set north_inputs [get_ports {rdreq_* desc_ready cfg_valid cfg_write cfg_addr* cfg_wdata* rst_n}]
set_input_delay {*}$outside -max 400 $north_inputs
set_input_delay {*}$outside -min 0 $north_inputs

set north_outputs [get_ports {rdrsp_* desc_valid desc_subport* desc_vl* desc_block* desc_bytes* desc_dlid* port_ready cfg_done cfg_error cfg_rdata*}]
set_output_delay {*}$outside -max 400 $north_outputs
set_output_delay {*}$outside -min 0 $north_outputs

# Test pins, like the crossbar's outside shift. In shift they meet the
# tester's clock, which reaches no register, so their budgets are added to
# this partition's mean clock arrival as numbers. The inputs keep the
# tester's 400 ps. scan_out takes 560 ps: the tester's 400 ps and 160 ps for
# the cluster's route from partition 0 or 7 to the test pins above
# partitions 3 and 4.
set test_inputs [get_ports {test_mode scan_en scan_in*}]
set test_outputs [get_ports scan_out*]
if {$sdc_mode eq "shift"} {
  set mean [mean_clock_arrival $clock]
  set_input_delay -clock clk_tester -max [expr {400 + $mean}] $test_inputs
  set_input_delay -clock clk_tester -min $mean $test_inputs
  set_output_delay -clock clk_tester -clock_fall -max [expr {560 - $mean}] $test_outputs
  set_output_delay -clock clk_tester -clock_fall -min [expr {-$mean}] $test_outputs
} else {
  set_input_delay {*}$outside -max 400 $test_inputs
  set_input_delay {*}$outside -min 0 $test_inputs

  # The flow's own mode times scan_out in one core cycle, as shift does for a
  # copy on phase 3, but with 120 ps less uncertainty, so it takes the shift
  # budget and those 120 ps, and repair meets shift's cycle
  set scan_out_budget [expr {$sdc_mode eq "flow" ? 680 : 400}]
  set_output_delay {*}$outside -max $scan_out_budget $test_outputs
  set_output_delay {*}$outside -min 0 $test_outputs
}

# Scan enable in the flow's own mode: every register of the partition runs on
# the clock that one of the cluster's test-controller gates passes, and the
# tester changes scan_en only in slot 4, launched by the edge that starts the
# slot, in which no gate is enabled, so a register here first sees the new
# value two core edges later. The cluster's bench fails when scan_en changes
# outside slot 4. Shift mode times scan_en from the tester's clock.
if {$sdc_mode eq "flow"} {
  set_multicycle_path 2 -setup -from [get_ports scan_en]
  set_multicycle_path 1 -hold -from [get_ports scan_en]
}

# Margins of the flow's own mode at the pins that flat timing across the
# hierarchy found short (run S2, final netlists and SPEFs of both levels):
# hold at FF -16.7 ps from the lane inputs into the deskew registers, through
# the cluster's port buffers, which the partition's timing views do not show;
# and setup at SS -58.6 ps from the cluster's configuration retiming registers
# into the configuration registers. The partition takes 30 ps more hold delay
# on the lane inputs and leaves 80 ps more of the cycle to the cluster on the
# configuration inputs. Sign-off's modes keep the budgets above.
if {$sdc_mode eq "flow"} {
  set_input_delay {*}$outside -min -30 $lanes
  set cfg_inputs [get_ports {cfg_valid cfg_write cfg_addr* cfg_wdata*}]
  set_input_delay {*}$outside -max 480 $cfg_inputs
}
