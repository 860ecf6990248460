# Final database, netlist, constraints and parasitics

source flow/corners.tcl
read_db $build/$::env(FINAL_SOURCE).odb
set ::clock_tree_built 1
source $kit_dir/setRC.tcl

# Write the database and DEF first: extraction drops the router's patches
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells $physical_cells $build/6_final.v

# Extract with the platform's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/6_final.spef

# Sign-off reads the extracted wires first and the constraints after them, so
# that the budgets' reference register (at_mean_arrival) is chosen on the
# extracted clock; the wires are read once more, since a load set after them
# is timed wrongly until they are read again
foreach scene $scenes {
  read_spef -corner $scene $build/6_final.spef
}
read_sdc flow/sdc/$design.flow.sdc
foreach scene $scenes {
  read_spef -corner $scene $build/6_final.spef
}
write_sdc -no_timestamp $build/6_final.sdc

# Mean clock arrival at the registers, the insertion delay that a level
# above balances its own registers against
source flow/clock_arrival.tcl
set registers [get_pins -of_objects [all_registers -edge_triggered] -filter "is_register_clock==1"]
set latency [open $build/reports/clock_latency.txt w]
foreach scene $scenes {
  set setup_scene [list -scene $scene]
  lassign [mean_arrival $registers 4] insertion count
  puts $latency [format "%s %.1f" [string toupper $scene] $insertion]
  puts [format "final: mean register clock arrival %.1f ps over %d registers at %s" $insertion $count [string toupper $scene]]
}
close $latency
set setup_scene [list -scene [lindex $scenes 0]]

# Reports at both corners on the extracted wires
report_checks {*}$setup_scenes -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $build/reports/final_setup.rpt
report_checks {*}$hold_scenes -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $build/reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/final_electrical.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
