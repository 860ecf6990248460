# Detailed routing, to the router's round limit. The marker report is written
# after every round (route_drc.rpt-N), so the regions that hold the last
# violations can be read while the router runs; the markers left at the limit
# go to the route repair stage (flow/route_fix.tcl).

source flow/corners.tcl
source flow/$design.route.tcl
if {[file exists flow/$design.droute.tcl]} {
  source flow/$design.droute.tcl
}
if {![info exists route_end_iter]} {
  set route_end_iter 64
}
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
detailed_route -output_drc $build/reports/route_drc.rpt -drc_report_iter_step 1 \
  -droute_end_iter $route_end_iter -verbose 1
write_db $build/7_1_droute.odb
