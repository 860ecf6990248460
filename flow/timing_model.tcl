# Timing view of the partition at one corner

source flow/load.tcl
set source [expr {[info exists ::env(VIEW_SOURCE)] ? $::env(VIEW_SOURCE) : "6_final"}]
read_db $build/$source.odb

# Read the constraints without port drivers, which would enter every arc
set abstract_view 1
set ::clock_tree_built [expr {$source ne "5_place"}]
read_sdc flow/sdc/$design.flow.sdc
source $kit_dir/setRC.tcl
if {$source eq "6_final"} {
  read_spef $build/6_final.spef
} elseif {$source eq "7_route" || $source eq "7_2_repair"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

file mkdir $build/views
set view ${design}_[string tolower $corner]
write_timing_model -library_name $view -cell_name $design $build/views/$view.lib
puts "model: wrote $build/views/$view.lib from $source"
