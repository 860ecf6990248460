# Detailed routing

source flow/corners.tcl
source flow/$design.route.tcl
read_db $build/7_2_repair.odb
set ::clock_tree_built 1
read_sdc flow/sdc/$design.flow.sdc
source $kit_dir/setRC.tcl

# Fill every free site before detailed routing, so the rows stay whole
filler_placement $fill_cells
check_placement -verbose
global_connect

# Detailed routing
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1
write_db $build/7_route.odb
