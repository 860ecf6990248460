# Route repair: the markers that detailed routing left at its round limit.
#
# The router's last rounds work on a few regions and stop improving there
# (P19: about 150 markers from its 12th round on, each round ten minutes on
# one thread). Each round of this stage takes the nets named by a marker and
# every signal net with a pin on a cell inside the marker's box grown by a
# margin, destroys their wires, plans them again with the incremental global
# router and routes them with a fresh start. The cells stay where they are. With no markers the
# routed database passes through unchanged.

source flow/corners.tcl
source flow/$design.route.tcl
if {[file exists flow/$design.droute.tcl]} {
  source flow/$design.droute.tcl
}
if {![info exists route_fix_rounds]} {
  set route_fix_rounds 3
}
if {![info exists route_fix_end_iter]} {
  set route_fix_end_iter 20
}
if {![info exists route_fix_margin_um]} {
  set route_fix_margin_um 1.0
}
read_db $build/7_1_droute.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc flow/sdc/$design.flow.sdc
source $kit_dir/setRC.tcl

# Markers of a router report: kind, nets and box in microns. An unread line
# that names a box stops the stage.
proc read_markers {path} {
  set markers {}
  set kind ""
  set nets {}
  set source [open $path]
  while {[gets $source line] >= 0} {
    if {[regexp {^\s*violation type:\s*(.*)$} $line -> kind]} {
      set nets {}
      continue
    }
    if {[regexp {^\s*srcs:\s*(.*)$} $line -> names]} {
      set nets {}
      foreach name [regexp -all -inline {\S+} $names] {
        set name [string map {\\ {}} $name]
        if {[string match net:* $name]} {
          lappend nets [string range $name 4 end]
        } elseif {![string match *:* $name]} {
          lappend nets $name
        }
      }
      continue
    }
    if {[string match *bbox* $line]} {
      if {![regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)} \
             $line -> x1 y1 x2 y2 layer]} {
        error "route_fix: unread marker line in $path: $line"
      }
      lappend markers [list $kind $nets $x1 $y1 $x2 $y2 $layer]
    }
  }
  close $source
  return $markers
}

# Signal nets with a pin on a cell whose outline meets a box, in database
# units; cells are binned once by a 5 um grid
proc bin_cells {} {
  global block dbu cell_bins
  set cell_bins [dict create]
  set step [expr {5 * $dbu}]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    for {set i [expr {[$box xMin] / $step}]} {$i <= [$box xMax] / $step} {incr i} {
      for {set j [expr {[$box yMin] / $step}]} {$j <= [$box yMax] / $step} {incr j} {
        dict lappend cell_bins "$i,$j" $inst
      }
    }
  }
}
proc nets_in_box {x1 y1 x2 y2} {
  global dbu cell_bins
  set step [expr {5 * $dbu}]
  set found {}
  for {set i [expr {$x1 / $step}]} {$i <= $x2 / $step} {incr i} {
    for {set j [expr {$y1 / $step}]} {$j <= $y2 / $step} {incr j} {
      if {![dict exists $cell_bins "$i,$j"]} continue
      foreach inst [dict get $cell_bins "$i,$j"] {
        set box [$inst getBBox]
        if {[$box xMax] < $x1 || [$box xMin] > $x2 || [$box yMax] < $y1 || [$box yMin] > $y2} continue
        if {[[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net isSpecial]} continue
          lappend found [$net getName]
        }
      }
    }
  }
  return [lsort -unique $found]
}

set report_path $build/reports/route_drc.rpt
if {![file exists $report_path]} {
  error "route_fix: no marker report $report_path from detailed routing"
}
set markers [read_markers $report_path]
puts "route_fix: [llength $markers] markers from detailed routing"
set summary [open $build/reports/route_fix.txt w]
puts $summary "detailed routing: [llength $markers] markers"

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
set margin [expr {round($route_fix_margin_um * $dbu)}]
for {set round 1} {[llength $markers] > 0 && $round <= $route_fix_rounds} {incr round} {
  remove_fillers
  bin_cells
  set chosen [dict create]
  foreach marker $markers {
    lassign $marker kind nets x1 y1 x2 y2 layer
    foreach name $nets {
      dict set chosen $name 1
    }
    foreach name [nets_in_box [expr {round($x1 * $dbu) - $margin}] [expr {round($y1 * $dbu) - $margin}] \
                    [expr {round($x2 * $dbu) + $margin}] [expr {round($y2 * $dbu) + $margin}]] {
      dict set chosen $name 1
    }
  }
  global_route -start_incremental
  set destroyed 0
  foreach name [dict keys $chosen] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  global_route -end_incremental -congestion_report_file $build/reports/route_fix_congestion_$round.rpt
  filler_placement $fill_cells
  check_placement -verbose
  global_connect
  set round_report $build/reports/route_fix_drc_$round.rpt
  detailed_route -output_drc $round_report -droute_end_iter $route_fix_end_iter -verbose 1
  set markers [read_markers $round_report]
  set line "round $round: $destroyed nets routed again, [llength $markers] markers left"
  puts "route_fix: $line"
  puts $summary $line
}
close $summary
if {[llength $markers] > 0} {
  puts "route_fix: [llength $markers] markers remain after [expr {$round - 1}] rounds; sign-off's drc check reads them"
}
write_db $build/7_route.odb
