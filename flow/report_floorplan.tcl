# Floorplan and scan figures of the placed design

source flow/load.tcl
read_db $build/5_place.odb

# Functional-mode setup at the slow corner, with the test pins held
read_sdc flow/sdc/$design.func.sdc
source $kit_dir/setRC.tcl
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $build/reports/func_setup.rpt
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
puts [format "report: func setup WNS %.1f ps, TNS %.1f ps" $wns $tns]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Microns of a database distance
proc um {value} {
  global dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}

# JSON list of quoted strings
proc json_names {names} {
  set quoted {}
  foreach name $names {
    lappend quoted "\"[string map {\\ \\\\ \" \\\"} $name]\""
  }
  return "\[[join $quoted {, }]\]"
}

set out [open $build/reports/floorplan.json w]
puts $out "\{"
puts $out "  \"design\": \"$design\","
puts $out "  \"die\": \[[um [$die xMin]], [um [$die yMin]], [um [$die xMax]], [um [$die yMax]]\],"
puts $out "  \"core\": \[[um [$core xMin]], [um [$core yMin]], [um [$core xMax]], [um [$core yMax]]\],"

# Starting utilization, recorded by the placement stage before repair
set start [open $build/reports/place_start.json]
puts $out "  \"start\": [string trim [read $start]],"
close $start

puts $out [format {  "func_setup": {"wns_ps": %.1f, "tns_ps": %.1f},} $wns $tns]

# Flow settings that the floorplan rests on
puts $out "  \"settings\": \{\"utilization\": $utilization, \"macro_halo\": $macro_halo, \"signal_layers\": [json_names $signal_layers], \"supply_pin_layer\": \"$supply_pin_layer\", \"m6_period\": $m6_period, \"m6_band\": $m6_band, \"scan_exclude\": [json_names $scan_exclude]\},"

# Macros with their orientation and the standard cells inside their keep-out
set halo [expr {round($macro_halo * $dbu)}]
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } elseif {[[$inst getMaster] getType] ne "CORE_WELLTAP"} {
    lappend cells $inst
  }
}
set entries {}
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  set intruders 0
  foreach cell $cells {
    set other [$cell getBBox]
    if {[$other xMin] < $x1 && [$other xMax] > $x0 && [$other yMin] < $y1 && [$other yMax] > $y0} {
      incr intruders
    }
  }
  set name [string map {\\ {}} [$macro getName]]
  lappend entries "    \{\"name\": \"$name\", \"master\": \"[[$macro getMaster] getName]\", \"orient\": \"[$macro getOrient]\", \"status\": \"[$macro getPlacementStatus]\", \"box\": \[[um [$box xMin]], [um [$box yMin]], [um [$box xMax]], [um [$box yMax]]\], \"cells_in_keepout\": $intruders\}"
}
puts $out "  \"macros\": \[\n[join $entries ",\n"]\n  \],"
puts "report: [llength $macros] macros, [llength $cells] cells"

# Side of every signal pin, and the layers of all pins
set sides [dict create south {} north {} east {} west {} inside {}]
set pin_layers {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni $pin_layers} {
        lappend pin_layers $layer
      }
    }
  }
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  if {[$box yMin] <= [$die yMin]} {
    set side south
  } elseif {[$box yMax] >= [$die yMax]} {
    set side north
  } elseif {[$box xMin] <= [$die xMin]} {
    set side west
  } elseif {[$box xMax] >= [$die xMax]} {
    set side east
  } else {
    set side inside
  }
  dict lappend sides $side [$bterm getName]
}
set entries {}
dict for {side names} $sides {
  lappend entries "\"$side\": [json_names $names]"
}
puts $out "  \"pins\": \{[join $entries {, }]\},"
puts $out "  \"pin_layers\": [json_names [lsort $pin_layers]],"

# Layers that carry wires of the supply nets
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer ni $supply_layers} {
        lappend supply_layers $layer
      }
    }
  }
}
puts $out "  \"supply_layers\": [json_names [lsort $supply_layers]],"

# M6 tracks inside the routing blockages, and supply wires that enter them
set m6 [[$db getTech] findLayer M6]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m6} {
    lappend bands [list [$box yMin] [$box yMax]]
  }
}
set grid [$block findTrackGrid $m6]
set tracks [$grid getGridY]
set free 0
foreach y $tracks {
  foreach band $bands {
    if {$y >= [lindex $band 0] && $y <= [lindex $band 1]} {
      incr free
      break
    }
  }
}
set crossings 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m6} continue
      foreach band $bands {
        if {[$box yMin] < [lindex $band 1] && [$box yMax] > [lindex $band 0]} {
          incr crossings
        }
      }
    }
  }
}
set entries {}
foreach band $bands {
  lappend entries "\[[um [lindex $band 0]], [um [lindex $band 1]]\]"
}
puts $out "  \"m6\": \{\"tracks\": [llength $tracks], \"free_tracks\": $free, \"bands\": \[[join $entries {, }]\], \"supply_wires_in_bands\": $crossings\},"

# Flops by kind
set scan 0
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    incr scan
  } elseif {[string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master]} {
    lappend plain [$inst getName]
  }
}
puts $out "  \"flops\": \{\"scan\": $scan, \"plain\": [json_names $plain]\},"
puts "report: $scan scan flops, [llength $plain] plain"

# Cells by threshold flavour
set flavour_count [dict create L 0 R 0 SL 0]
foreach cell $cells {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$cell getMaster] getName] -> flavour]} {
    dict incr flavour_count $flavour
  }
}
puts $out "  \"flavours\": \{\"LVT\": [dict get $flavour_count L], \"RVT\": [dict get $flavour_count R], \"SLVT\": [dict get $flavour_count SL]\},"
puts "report: cells by flavour $flavour_count"

# Band densities: placed cell area over the row area of each horizontal band
# between the macro rows
set edges [list [$core yMin] [$core yMax]]
foreach macro $macros {
  set box [$macro getBBox]
  if {[[$macro getMaster] getName] ne [lindex $band_macros 0]} continue
  foreach y [list [$box yMin] [$box yMax]] {
    if {$y ni $edges} {
      lappend edges $y
    }
  }
}
set edges [lsort -integer $edges]
set entries {}
foreach y0 [lrange $edges 0 end-1] y1 [lrange $edges 1 end] name $band_names {
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $y0 && [$box yMax] <= $y1} {
      set row_area [expr {$row_area + [$box dx] * double([$box dy])}]
    }
  }
  set cell_area 0.0
  foreach cell $cells {
    set box [$cell getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$middle >= $y0 && $middle < $y1} {
      set cell_area [expr {$cell_area + [$box getDX] * double([$box getDY])}]
    }
  }
  set density [expr {$row_area > 0 ? $cell_area / $row_area : 0.0}]
  lappend entries "    \{\"name\": \"$name\", \"y\": \[[um $y0], [um $y1]\], \"cell_area_um2\": [format %.1f [expr {$cell_area / ($dbu * $dbu)}]], \"row_area_um2\": [format %.1f [expr {$row_area / ($dbu * $dbu)}]], \"density\": [format %.4f $density]\}"
  puts [format "report: band %s density %.1f%%" $name [expr {100 * $density}]]
}
puts $out "  \"bands\": \[\n[join $entries ",\n"]\n  \]"
puts $out "\}"
close $out
puts "report: wrote $build/reports/floorplan.json"
