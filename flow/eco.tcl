# Timing and slew ECO on the routed database

source flow/corners.tcl
source flow/$design.route.tcl
source flow/$design.eco.tcl
read_db $build/7_route.odb
set ::clock_tree_built 1
source $kit_dir/setRC.tcl
set_dont_use $dont_use

# Repair against the functional constraints, which sign-off reads. The flow's
# own mode leaves scan_en free, and its single-cycle misses on that tree
# would take the repairs.
set sdc_mode func
read_sdc flow/sdc/$design.sdc

# Extract the routed wires, as sign-off does
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/reports/eco_before.spef
foreach scene $scenes {
  read_spef -corner $scene $build/reports/eco_before.spef
}
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators > $build/reports/eco_electrical_before.rpt

# Take out the fill and decap cells that filler_placement put in, which
# remove_fillers leaves for decap, so that new cells find room
set block [ord::get_db_block]
set fill_count 0
foreach inst [$block getInsts] {
  if {[string match FILLER_* [$inst getName]]} {
    odb::dbInst_destroy $inst
    incr fill_count
  }
}
puts "eco: $fill_count fill and decap cells taken out"

# Keep every placed cell where it is, so that only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Repair slew, setup and hold with margins that leave room for the reroute
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin_ps -repair_tns 100
repair_timing -hold -hold_margin $eco_hold_margin_ps
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
filler_placement $fill_cells
global_connect
global_route -end_incremental

# Reroute what changed
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
detailed_route -output_drc $build/reports/eco_drc.rpt -verbose 1
write_db $build/7_3_eco.odb
