# Route repair: the markers that detailed routing left at its round limit.
#
# The router's last rounds work on a few regions and stop improving there
# (P19: about 150 markers from its 12th round on, each round ten minutes on
# one thread). Each round of this stage takes the nets named by a marker and
# every signal net with a pin on a cell inside the marker's box grown by a
# margin, destroys their wires, plans them again with the incremental global
# router and routes them with a fresh start. Where a level sets a spread
# margin, the cells within it of a marker get a site of padding on each side
# and are legalised again with the cells around them free and every other
# cell locked, and the nets of every cell that moved are routed again too.
# With no markers the routed database passes through unchanged.

source flow/corners.tcl
source flow/$design.route.tcl
if {[file exists flow/$design.droute.tcl]} {
  source flow/$design.droute.tcl
}
if {[file exists flow/$design.route_fix.tcl]} {
  source flow/$design.route_fix.tcl
}
if {![info exists route_fix_rounds]} {
  set route_fix_rounds 3
}
if {![info exists route_fix_end_iter]} {
  set route_fix_end_iter 20
}
if {![info exists route_fix_spread_um]} {
  set route_fix_spread_um 0
}
if {![info exists route_fix_free_um]} {
  set route_fix_free_um 5.0
}
if {![info exists route_attempts]} {
  set route_attempts 6
}
if {![info exists route_fix_congestion_iterations]} {
  set route_fix_congestion_iterations 5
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
      # Names as the database holds them, escapes included
      foreach name [regexp -all -inline {\S+} $names] {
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
proc cells_in_box {x1 y1 x2 y2} {
  global dbu cell_bins
  set step [expr {5 * $dbu}]
  set found [dict create]
  for {set i [expr {$x1 / $step}]} {$i <= $x2 / $step} {incr i} {
    for {set j [expr {$y1 / $step}]} {$j <= $y2 / $step} {incr j} {
      if {![dict exists $cell_bins "$i,$j"]} continue
      foreach inst [dict get $cell_bins "$i,$j"] {
        set box [$inst getBBox]
        if {[$box xMax] < $x1 || [$box xMin] > $x2 || [$box yMax] < $y1 || [$box yMin] > $y2} continue
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        # The clock tree's cells (those that drive a clock net) stay where the
        # tree put them
        set on_clock 0
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
            set on_clock 1
          }
        }
        if {$on_clock} continue
        dict set found [$inst getName] $inst
      }
    }
  }
  return $found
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

  # Spread the cells at the markers
  set moved 0
  if {$route_fix_spread_um > 0} {
    set spread_margin [expr {round($route_fix_spread_um * $dbu)}]
    set free_margin [expr {round($route_fix_free_um * $dbu)}]
    set padded [dict create]
    set free [dict create]
    foreach marker $markers {
      lassign $marker kind nets x1 y1 x2 y2 layer
      set bx1 [expr {round($x1 * $dbu)}]
      set by1 [expr {round($y1 * $dbu)}]
      set bx2 [expr {round($x2 * $dbu)}]
      set by2 [expr {round($y2 * $dbu)}]
      set padded [dict merge $padded [cells_in_box [expr {$bx1 - $spread_margin}] [expr {$by1 - $spread_margin}] \
        [expr {$bx2 + $spread_margin}] [expr {$by2 + $spread_margin}]]]
      set free [dict merge $free [cells_in_box [expr {$bx1 - $free_margin}] [expr {$by1 - $free_margin}] \
        [expr {$bx2 + $free_margin}] [expr {$by2 + $free_margin}]]]
    }
    set before [dict create]
    dict for {name inst} $free {
      dict set before $name [$inst getLocation]
    }
    dict for {name inst} $padded {
      dpl::set_padding_inst $inst 1 1
    }
    set locked {}
    foreach inst [$block getInsts] {
      if {[dict exists $free [$inst getName]]} continue
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    dict for {name inst} $free {
      if {[$inst getLocation] eq [dict get $before $name]} continue
      incr moved
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set chosen [$net getName] 1
      }
    }
    puts "route_fix: round $round: [dict size $padded] cells padded, [dict size $free] free, $moved moved"
  }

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
  # The spot stays over the global router's capacity whatever it does: a few
  # rounds of its congestion repair, then the guides as they stand (P20's
  # first try ran 35 minutes in the global router's maze rounds on one thread
  # and was stopped)
  global_route -end_incremental -allow_congestion -congestion_iterations $route_fix_congestion_iterations \
    -congestion_report_file $build/reports/route_fix_congestion_$round.rpt
  filler_placement $fill_cells
  check_placement -verbose
  global_connect
  set round_report $build/reports/route_fix_drc_$round.rpt
  # A stop at a pin without an access point frees that pin's net and runs the
  # router again, as in the slew and hold ECOs (P20's first round stopped at
  # the scan enable pin of a flop that the spreading moved)
  set log_file $build/logs/7_route_fix.log
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $round_report -droute_end_iter $route_fix_end_iter -verbose 1} message]} break
    if {![string match *DRT-1231* $message] || $attempt >= $route_attempts} {
      error "route_fix: detailed routing stopped in round $round, attempt $attempt: $message"
    }
    set source [open $log_file]
    set text [read $source]
    close $source
    set freed 0
    set pins {}
    foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
      lappend pins $pin
    }
    foreach pin [lsort -unique $pins] {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} continue
      set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      set wire [[$iterm getNet] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr freed
        puts "route_fix: round $round, attempt $attempt stopped at $pin without an access point; net [[$iterm getNet] getName] to route again"
      }
    }
    if {$freed == 0} {
      error "route_fix: detailed routing stopped with DRT-1231 and no net left to free: $message"
    }
  }
  set markers [read_markers $round_report]
  set line "round $round: $moved cells moved, $destroyed nets routed again, [llength $markers] markers left"
  puts "route_fix: $line"
  puts $summary $line
}
close $summary
if {[llength $markers] > 0} {
  puts "route_fix: [llength $markers] markers remain after [expr {$round - 1}] rounds; sign-off's drc check reads them"
}
write_db $build/7_route.odb
