# Ingress cluster constraints (ps, fF)

# Pick the mode
if {![info exists sdc_mode]} {
  set sdc_mode $::env(SIGNOFF_MODE)
}

# Core and fabric clocks
create_clock -name clk_core -period 969.697 [get_ports clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
if {$sdc_mode eq "shift"} {
  set_clock_uncertainty -setup 150 [get_clocks clk_core]

  # The tester drives the fabric clock at the shift rate while its chain shifts
  create_clock -name clk_fabric -period 4848.485 [get_ports clk_fabric]
  set_clock_uncertainty -setup 150 [get_clocks clk_fabric]
} else {
  set_clock_uncertainty -setup 30 [get_clocks clk_core]
  create_clock -name clk_fabric -period 2000 [get_ports clk_fabric]
  set_clock_uncertainty -setup 60 [get_clocks clk_fabric]
}
set_clock_uncertainty -hold 8 [get_clocks clk_fabric]

# Shift phases: gate n passes the core pulse of slot n mod 4 and gate 8 that of
# slot 0, one pulse in five core cycles
if {$sdc_mode eq "shift"} {
  foreach pin [get_pins -hierarchical */GCLK] {
    if {[regexp {gen_gate\[?([0-9]+)} [get_full_name $pin] -> gate]} {
      lappend phase_pins([expr {$gate % 4}]) $pin
    }
  }
  foreach phase {0 1 2 3} {
    set edges [list [expr {1 + 2 * $phase}] [expr {2 + 2 * $phase}] [expr {11 + 2 * $phase}]]
    # Generated on the gate outputs inside the test controller, phase k one core cycle after phase k-1
    create_generated_clock -name clk_shift$phase -source [get_ports clk_core] -edges $edges $phase_pins($phase)
    set_clock_uncertainty -setup 150 [get_clocks clk_shift$phase]
    set_clock_uncertainty -hold 8 [get_clocks clk_shift$phase]
  }

  # The tester's clock rises at the start of slot 4, where the tester drives
  # the test inputs, and falls at its end, where it samples scan_out
  create_clock -name clk_tester -period 4848.485 -waveform {2909.091 3878.788}
  set_clock_uncertainty -setup 150 [get_clocks clk_tester]
  set_clock_uncertainty -hold 8 [get_clocks clk_tester]
}
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test pins held per mode. The flow's own mode (flow) times the functional
# clocks with the test pins free, so that repair buffers the scan enable and
# sees the scan paths. Shift leaves them free too, so that their paths from
# the tester into the test controller and every scan flop are timed; the
# gates pass the staggered phases while test_mode and scan_en are 1.
if {$sdc_mode eq "func"} {
  # Functional mode: every gate enabled, scan idle
  set_case_analysis 0 [get_ports test_mode]
  # Functional mode: scan chains closed
  set_case_analysis 0 [get_ports scan_en]
} elseif {$sdc_mode eq "capture"} {
  # Capture: the gates pass the launch and capture pulses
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
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# Test pins have 400 ps outside the die, from the mean arrival of the clock
# that they meet. In shift they are timed against the tester's clock, which
# reaches no register, so its budgets are added to that mean as numbers.
proc test_pin_delays {way clock ports} {
  if {$::sdc_mode eq "shift"} {
    set mean [mean_clock_arrival $clock]
    if {$way eq "input"} {
      set_input_delay -clock clk_tester -max [expr {400 + $mean}] $ports
      set_input_delay -clock clk_tester -min $mean $ports
    } else {
      set_output_delay -clock clk_tester -clock_fall -max [expr {400 - $mean}] $ports
      set_output_delay -clock clk_tester -clock_fall -min [expr {-$mean}] $ports
    }
  } else {
    # The flow's own mode times the test pins in one core cycle, as shift
    # does (scan_out on phase 3, scan_en and test_mode into the test
    # controller), but with 120 ps less uncertainty, so it takes those 120 ps
    # more and repair meets shift's cycle. With 400 ps, scan_en into the far
    # gate enable registers met the flow's cycle and missed shift's by 48.9 ps
    # (trial C24 after the global route's repair).
    set budget [expr {$::sdc_mode eq "flow" ? 520 : 400}]
    set outside [at_mean_arrival $clock]
    set_${way}_delay {*}$outside -max $budget $ports
    set_${way}_delay {*}$outside -min 0 $ports
  }
}

# AHB-Lite, on the fabric clock in every mode
set fabric [at_mean_arrival clk_fabric]
set ahb_inputs [get_ports {ahb_* scan_in[33]} -filter "direction == input"]
set_input_delay {*}$fabric -max 900 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set ahb_outputs [get_ports {ahb_* scan_out[33]} -filter "direction == output"]
set_output_delay {*}$fabric -max 900 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# Port n's pins on the clock of its gate: the core clock, or its shift phase
for {set port 0} {$port < 8} {incr port} {
  set clock [expr {$sdc_mode eq "shift" ? "clk_shift[expr {$port % 4}]" : "clk_core"}]
  set outside [at_mean_arrival $clock]

  set lanes [get_ports [list lane_data_p$port* lane_sync_p$port* lane_valid_p$port]]
  set_input_delay {*}$outside -max 500 $lanes
  set_input_delay {*}$outside -min 0 $lanes

  set requests [get_ports [list rdreq_*_p$port desc_ready_p$port]]
  set_input_delay {*}$outside -max 450 $requests
  set_input_delay {*}$outside -min 0 $requests

  set responses [get_ports rdrsp_*_p$port]
  set_output_delay {*}$outside -max 420 $responses
  set_output_delay {*}$outside -min 0 $responses

  set descriptors [get_ports [list desc_*_p$port port_ready_p$port] -filter "direction == output"]
  set_output_delay {*}$outside -max 400 $descriptors
  set_output_delay {*}$outside -min 0 $descriptors

  set credits [get_ports cred_*_p$port]
  set_output_delay {*}$outside -max 450 $credits
  set_output_delay {*}$outside -min 0 $credits

  # Scan chains 4n to 4n+3 shift on port n's phase
  set chains {}
  foreach chain {0 1 2 3} {
    lappend chains [expr {4 * $port + $chain}]
  }
  test_pin_delays input $clock [get_ports [lmap chain $chains {set chain scan_in\[$chain\]}]]
  test_pin_delays output $clock [get_ports [lmap chain $chains {set chain scan_out\[$chain\]}]]
}

# Chain 32 on the top's own core clock, gate 8
set top_clock [expr {$sdc_mode eq "shift" ? "clk_shift0" : "clk_core"}]
test_pin_delays input $top_clock [get_ports scan_in[32]]
test_pin_delays output $top_clock [get_ports scan_out[32]]

# Test mode and scan enable meet the test controller's flops on the ungated
# core clock, and scan_en every scan flop as well
test_pin_delays input clk_core [get_ports {test_mode scan_en}]

# The tester times its scan pins from the phase marker, which the test
# controller drives from a flop on the ungated core clock
set core [at_mean_arrival clk_core]
set_output_delay {*}$core -max 400 [get_ports scan_phase]
set_output_delay {*}$core -min 0 [get_ports scan_phase]

# Core reset
set_input_delay {*}$core -max 0 [get_ports rst_core_n]
# The core reset is asynchronous and enters only the reset synchronizer, so it
# is bounded to one core period instead of timed against the clock
set_max_delay 969.697 -ignore_clock_latency -from [get_ports rst_core_n]
# Asynchronous core reset: no hold relation, only the bound above
set_false_path -hold -from [get_ports rst_core_n]

# Fabric and core domains meet only through the toggle handshake, whose
# synchronizers and held request fields need one core period at most
set core_clocks [get_clocks [expr {$sdc_mode eq "shift" ? "clk_shift0" : "clk_core"}]]
set_max_delay 969.697 -ignore_clock_latency -from [get_clocks clk_fabric] -to $core_clocks
# Handshake, fabric to core: held by the bound above, no hold relation between the clocks
set_false_path -hold -from [get_clocks clk_fabric] -to $core_clocks
# Handshake, core to fabric: the acknowledge toggle and the held response fields
set_max_delay 969.697 -ignore_clock_latency -from $core_clocks -to [get_clocks clk_fabric]
# Handshake, core to fabric: held by the bound above, no hold relation between the clocks
set_false_path -hold -from $core_clocks -to [get_clocks clk_fabric]

# Phase marker in shift. scan_en picks which of its two flops drives
# scan_phase. The tester changes scan_en only in slot 4 (the bench fails
# otherwise), in which both flops hold 0, and the two always hold the same
# value (a simulation assertion), so the select moves no value to the pin: it
# is given a second core cycle.
if {$sdc_mode eq "shift"} {
  set_multicycle_path 2 -setup -from [get_ports scan_en] -to [get_ports scan_phase]
  set_multicycle_path 1 -hold -from [get_ports scan_en] -to [get_ports scan_phase]

  # The func flop drives scan_phase only while scan_en is 0, which holds for
  # a whole capture period, and capture mode times it against the registers'
  # mean, beside which it stands. No shift period passes it to the pin.
  set_false_path -from [get_cells u_test.phase_func*] -to [get_ports scan_phase]
}

# Scan enable in the flow's own mode: the tester changes it only in slot 4,
# launched by the edge that starts the slot, and no gate is enabled in slot 4,
# so a gated register first sees the new value two core edges later. The bench
# fails when scan_en changes outside slot 4. The test controller's own
# registers run on the ungated clock and keep one cycle. scan_en also selects
# which of the phase marker's two flops drives scan_phase; the two always hold
# the same value, so that select moves no value to the pin. Shift mode times
# these paths from the tester's clock in slot 4.
if {$sdc_mode eq "flow"} {
  set_multicycle_path 2 -setup -from [get_ports scan_en]
  set_multicycle_path 1 -hold -from [get_ports scan_en]
  set_multicycle_path 1 -setup -from [get_ports scan_en] -to [get_cells u_test.*]
  set_multicycle_path 0 -hold -from [get_ports scan_en] -to [get_cells u_test.*]

  # Chain 33 shifts on the fabric clock, which the tester runs at the shift
  # rate and holds still while scan_en changes, so scan_en has no timed path
  # into the fabric domain
  set_false_path -from [get_ports scan_en] -to [get_clocks clk_fabric]
}
