# Global placement and scan stitching. Repair continues in a session of its
# own (flow/place_repair.tcl): in this one, after timing-driven global
# placement and stitching on a changed power grid, repair_design once stopped
# on a stale pin (ORD-2018), while a fresh session read the stitched database
# and repaired it.

source flow/load.tcl
read_db $build/4_scan.odb
read_sdc flow/sdc/$design.flow.sdc
source $kit_dir/setRC.tcl
set_dont_use $dont_use

# Stop on endpoints that the constraints leave untimed
check_setup -verbose > $build/reports/place_check_setup.rpt
if {$place_check_setup && [file size $build/reports/place_check_setup.rpt] > 0} {
  error "place: check_setup found untimed parts, see $build/reports/place_check_setup.rpt"
}

# Record the starting utilization, before port buffers and repair
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set start [open $build/reports/place_start.json w]
puts $start [format {{"cell_area_um2": %.3f, "macro_area_um2": %.3f, "core_area_um2": %.3f}} $cell_area $macro_area $core_area]
close $start
puts [format "place: starting utilization %.1f%%" [expr {100 * ($cell_area + $macro_area) / $core_area}]]

# Routing layers for the congestion estimate
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Buffer every port, so the pins see one small load or driver. At the cluster
# this takes the lane and credit pins too, whose buffers sit in the south strip
# between the pins and the partitions; sign-off wants a buffer at each port.
buffer_ports

# Give constant inputs tie cells of their own instead of one across the die
repair_tie_fanout [get_lib_pins */[lindex $tie_low 0]/[lindex $tie_low 1]]
repair_tie_fanout [get_lib_pins */[lindex $tie_high 0]/[lindex $tie_high 1]]

# Cap the cell density of the pin streets between facing data macros during
# global placement. Without it the placer filled them with logic of the
# middle and north bands, and detailed routing stalled at their mouths.
set street_blockages {}
if {[info exists place_street_density]} {
  set rows [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne [lindex $band_macros 0]} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
  }
  dict for {y macros} $rows {
    set macros [lsort -integer -index 0 $macros]
    foreach {left right} $macros {
      set region [list [expr {[lindex $left 1] / double($dbu)}] [expr {$y / double($dbu)}] \
        [expr {[lindex $right 0] / double($dbu)}] [expr {[lindex $left 2] / double($dbu)}]]
      lappend street_blockages [create_blockage -region $region -max_density $place_street_density]
      puts "place: street $region at most $place_street_density% cells"
    }
  }
}

# Global placement
set modes [expr {$place_timing_driven ? {-routability_driven -timing_driven} : {-routability_driven}}]
global_placement -density $place_density {*}$modes
foreach blockage $street_blockages {
  odb::dbBlockage_destroy $blockage
}
if {[info exists place_gated_groups] && $place_gated_groups} {
  source flow/place_groups.tcl
}
if {[info exists place_middle_registers]} {
  source flow/place_middle.tcl
}
write_db $build/5_1_global.odb

# Stitch the scan chains by location, so repair sees them
source flow/scan_stitch.tcl
