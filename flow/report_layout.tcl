# Layout figures of a level

source flow/load.tcl

set odb $build/6_final.odb
if {[info exists ::env(ODB)] && $::env(ODB) ne ""} {
  set odb $::env(ODB)
}
if {![file isfile $odb]} {
  error "layout: no database $odb"
}
read_db $odb
puts "layout: read $odb"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Microns and square microns of database units
proc um {value} {
  global dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}
proc um2 {value} {
  global dbu
  return [format %.3f [expr {$value / double($dbu) / $dbu}]]
}

# Sort instances into macros, taps, fill and decap, and logic cells
set macros {}
set taps {}
set fill {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type] || [string match TAPCELL* [$master getName]]} {
    lappend taps $inst
  } elseif {$type eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]} {
    lappend fill $inst
  } else {
    lappend cells $inst
  }
}

# Area of a list of instances
proc area_of {insts} {
  set total 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set total [expr {$total + [$master getWidth] * double([$master getHeight])}]
  }
  return $total
}

# Utilization counts taps but neither fill nor decap, so that it reads the same before and after filling
set cell_area [area_of $cells]
set tap_area [area_of $taps]
set fill_area [area_of $fill]
set macro_area [area_of $macros]
set core_area [expr {[$core dx] * double([$core dy])}]
set utilization [expr {($cell_area + $tap_area + $macro_area) / $core_area}]
puts [format "layout: %d cells, %s um2, %d macros, %s um2, %d taps, %d fill and decap, utilization %.1f%%" \
  [llength $cells] [um2 $cell_area] [llength $macros] [um2 $macro_area] [llength $taps] [llength $fill] [expr {100 * $utilization}]]

# Threshold flavour of each logic cell, by the master's suffix
set flavour_count [dict create LVT 0 RVT 0 SLVT 0 other 0]
set flavour_area [dict create LVT 0.0 RVT 0.0 SLVT 0.0 other 0.0]
foreach inst $cells {
  set master [$inst getMaster]
  set flavour other
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> suffix]} {
    set flavour [dict get $flavour_names $suffix]
  }
  dict incr flavour_count $flavour
  dict set flavour_area $flavour [expr {[dict get $flavour_area $flavour] + [$master getWidth] * double([$master getHeight])}]
}
set entries {}
foreach flavour {LVT RVT SLVT other} {
  set count [dict get $flavour_count $flavour]
  set area [dict get $flavour_area $flavour]
  lappend entries [format {"%s": {"count": %d, "area_um2": %s, "count_share": %.4f, "area_share": %.4f}} \
    $flavour $count [um2 $area] [expr {double($count) / max(1, [llength $cells])}] [expr {$area / max(1.0, $cell_area)}]]
  puts [format "layout: %s %d cells (%.1f%%)" $flavour $count [expr {100.0 * $count / max(1, [llength $cells])}]]
}
set flavours_json "\{[join $entries {, }]\}"

# Hold buffers: every cell whose instance name starts with "hold", the names
# that repair_timing -hold gives the cells it inserts
set hold {}
foreach inst $cells {
  if {[string match hold* [$inst getName]]} {
    lappend hold $inst
  }
}
set hold_area [area_of $hold]
puts [format "layout: %d hold buffers, %s um2, %.2f%% of cell area" [llength $hold] [um2 $hold_area] [expr {100 * $hold_area / max(1.0, $cell_area)}]]

set out [open $build/reports/layout.json w]
puts $out "\{"
puts $out "  \"design\": \"$design\","
puts $out "  \"database\": \"$odb\","
puts $out "  \"die\": \{\"width_um\": [um [$die dx]], \"height_um\": [um [$die dy]], \"box_um\": \[[um [$die xMin]], [um [$die yMin]], [um [$die xMax]], [um [$die yMax]]\]\},"
puts $out "  \"core\": \{\"width_um\": [um [$core dx]], \"height_um\": [um [$core dy]], \"box_um\": \[[um [$core xMin]], [um [$core yMin]], [um [$core xMax]], [um [$core yMax]]\], \"area_um2\": [um2 $core_area]\},"
puts $out "  \"cells\": [llength $cells],"
puts $out "  \"cell_area_um2\": [um2 $cell_area],"
puts $out "  \"tap_cells\": [llength $taps],"
puts $out "  \"tap_area_um2\": [um2 $tap_area],"
puts $out "  \"fill_cells\": [llength $fill],"
puts $out "  \"fill_area_um2\": [um2 $fill_area],"
puts $out "  \"macros\": [llength $macros],"
puts $out "  \"macro_area_um2\": [um2 $macro_area],"
puts $out "  \"utilization\": [format %.4f $utilization],"
puts $out "  \"utilization_rule\": \"logic cells, taps and macros over the core area\","
puts $out "  \"flavours\": $flavours_json,"
puts $out "  \"hold_buffers\": \{\"count\": [llength $hold], \"area_um2\": [um2 $hold_area], \"area_share\": [format %.4f [expr {$hold_area / max(1.0, $cell_area)}]], \"rule\": \"logic cells whose instance name starts with hold\"\},"

# Partitions in the row, west to east
set partitions {}
foreach macro $macros {
  if {[[$macro getMaster] getName] eq "igr_port"} {
    lappend partitions [list [[$macro getBBox] xMin] $macro]
  }
}
set partitions [lsort -integer -index 0 $partitions]

# At the cluster, the channels between the partitions and the top's logic
# against the strip north of them
if {[llength $partitions] > 0} {
  set entries {}
  foreach left [lrange $partitions 0 end-1] right [lrange $partitions 1 end] {
    set west [lindex $left 1]
    set east [lindex $right 1]
    set gap [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]
    lappend entries "    \{\"west\": \"[$west getName]\", \"east\": \"[$east getName]\", \"width_um\": [um $gap]\}"
    puts "layout: channel [$west getName] to [$east getName] [um $gap] um"
  }
  puts $out "  \"partitions\": [llength $partitions],"
  puts $out "  \"channels\": \[\n[join $entries ",\n"]\n  \],"

  # Find the south and north edges of the row
  set row_south [$core yMax]
  set row_north [$core yMin]
  foreach entry $partitions {
    set box [[lindex $entry 1] getBBox]
    set row_south [expr {min($row_south, [$box yMin])}]
    set row_north [expr {max($row_north, [$box yMax])}]
  }

  # Count the top's cells that lie wholly in the strip. A buffer of a port
  # south of the row, on a net of that port, belongs to the pin and not to the
  # top's logic, and so does a tie cell that drives only such a buffer (a
  # constant output): they are counted apart.
  # A buffer on a pin's net, or a hold delay cell there: on C15 hold repair
  # put three HB2xp67 between lane pins and their input buffers, in the row of
  # the south pins' buffers
  proc port_buffer {inst} {
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match HB* $master]} {
      return 0
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [llength [$net getBTerms]] > 0} {
        return 1
      }
    }
    return 0
  }
  proc port_tie {inst} {
    if {![string match TIE* [[$inst getMaster] getName]]} {
      return 0
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || ![$iterm isOutputSignal]} continue
      set loads {}
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} {
          lappend loads [$other getInst]
        }
      }
      return [expr {[llength $loads] == 1 && [llength [$net getBTerms]] == 0 && [port_buffer [lindex $loads 0]]}]
    }
    return 0
  }
  set inside 0
  set outside {}
  set port_buffers_south 0
  foreach inst $cells {
    set box [$inst getBBox]
    if {[$box yMin] >= $row_north} {
      incr inside
      continue
    }
    set on_port [expr {[$box yMax] <= $row_south && ([port_buffer $inst] || [port_tie $inst])}]
    if {$on_port} {
      incr port_buffers_south
    } else {
      lappend outside $inst
    }
  }

  # Say where the others are, in a channel, beside the row or south of it
  set places [dict create channel 0 beside 0 south 0]
  foreach inst $outside {
    set box [$inst getBBox]
    if {[$box yMax] <= $row_south} {
      dict incr places south
      continue
    }
    set place beside
    foreach left [lrange $partitions 0 end-1] right [lrange $partitions 1 end] {
      if {[$box xMin] >= [[[lindex $left 1] getBBox] xMax] && [$box xMax] <= [[[lindex $right 1] getBBox] xMin]} {
        set place channel
      }
    }
    dict incr places $place
  }
  set examples {}
  foreach inst [lrange $outside 0 19] {
    lappend examples "\"[string map {\\ {}} [$inst getName]]\""
  }
  puts $out [format {  "north_strip": {"south_edge_um": %s, "north_edge_um": %s, "height_um": %s, "cells_inside": %d, "cells_outside": %d, "area_outside_um2": %s, "outside_in_channels": %d, "outside_beside_row": %d, "outside_south_of_row": %d, "port_buffers_south_of_row": %d, "outside_examples": [%s]},} \
    [um $row_north] [um [$core yMax]] [um [expr {[$core yMax] - $row_north}]] $inside [llength $outside] [um2 [area_of $outside]] \
    [dict get $places channel] [dict get $places beside] [dict get $places south] $port_buffers_south [join $examples {, }]]
  puts "layout: top logic $inside cells in the north strip, [llength $outside] outside ($places), $port_buffers_south port buffers and their ties south of the row"
}

puts $out "  \"odb_units_per_um\": $dbu"
puts $out "\}"
close $out
puts "layout: wrote $build/reports/layout.json"
