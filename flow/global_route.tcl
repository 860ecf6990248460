# Global routing and repair

source flow/corners.tcl
source flow/$design.route.tcl
read_db $build/6_cts.odb
set ::clock_tree_built 1
read_sdc flow/sdc/$design.flow.sdc
source $kit_dir/setRC.tcl
set_dont_use $dont_use

# Global routing with the tracks that detailed routing will find
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_iterations 50 -congestion_report_file $build/reports/route_congestion.rpt -verbose
write_db $build/7_1_global.odb

# Repair setup and hold on the routed estimate. The constraints are read
# again on the global routes' wires, and the wires once more after them: the
# budgets' reference register is chosen when the constraints are read, and
# on the unloaded clock nets of the session's start the cluster took one at
# 333 ps at FF where the loaded registers stand near 440 ps. Its hold repair
# then saw -131.9 ps at 3,634 endpoints and put 3,299 hold buffers on input
# and scan-enable paths (run C21); read after the wires, 9 endpoints missed,
# the worst by 11.8 ps.
estimate_parasitics -global_routing
read_sdc flow/sdc/$design.flow.sdc
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
# Margins for what the routed, extracted wires add to the estimate; a level's
# route settings may set them, and leave none by default
set setup_margin [expr {[info exists route_setup_margin_ps] ? $route_setup_margin_ps : 0}]
set slew_margin [expr {[info exists route_slew_margin_pct] ? $route_slew_margin_pct : 0}]
set repair_hold_margin [expr {[info exists route_hold_margin_ps] ? $route_hold_margin_ps : $hold_margin_ps}]
# A level may keep repair off its clock nets: the tree stage built and
# balanced them, and a repair buffer there moves one branch against the others
if {[info exists route_keep_clock_nets] && $route_keep_clock_nets} {
  set block [ord::get_db_block]
  set kept 0
  set nets {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set port [$block findBTerm [get_full_name $source]]
      if {$port ne "NULL"} {
        lappend nets [$port getNet]
      }
    }
  }
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    $net setDoNotTouch 1
    incr kept
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || ![regexp {^(BUF|INV|ICG)} [$master getName]]} continue
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal]} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  puts "global_route: $kept clock nets kept from repair"
}
global_route -start_incremental
set wire_limit [expr {[info exists repair_max_wire_um] ? [list -max_wire_length $repair_max_wire_um] : {}}]
repair_design -slew_margin $slew_margin -cap_margin $slew_margin {*}$wire_limit
if {![info exists route_repair_setup] || $route_repair_setup} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
}
repair_timing -hold -hold_margin $repair_hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/route_congestion_repair.rpt
estimate_parasitics -global_routing
report_checks {*}$setup_scenes -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $build/reports/route_global_setup.rpt
report_checks {*}$hold_scenes -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > $build/reports/route_global_hold.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $build/7_2_repair.odb
