# Port partition floorplan

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measure the netlist, each flop at the size of its scan twin
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
  }
  set cell_area [expr {$cell_area + $area}]
}
puts [format "floorplan: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# Sizes of the two SRAMs
set bank_master [$db findMaster fakeram_256x128]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set link_master [$db findMaster fakeram7_256x32]
set link_width [expr {[$link_master getWidth] / double($dbu)}]
set link_height [expr {[$link_master getHeight] / double($dbu)}]

# Width from the bank columns: four macros, two pin streets and the keep-out
# between the inner macros, which stand back to back
set row_height 0.27
set site_width 0.054
set back_gap [expr {2 * $macro_halo}]
set core_width [expr {4 * $bank_width + 2 * $street + $back_gap}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]

# Height for the starting utilization. The middle band holds the upright link
# macro with a keep-out above and below it, and the south and north bands
# share the rest in the proportions of their logic.
set middle_band [expr {$link_height + 2 * $macro_halo}]
set core_height [expr {($cell_area + $macro_area) / ($utilization * $core_width)}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
puts [format "floorplan: core height for %.0f%% utilization %.3f um" [expr {100 * $utilization}] $core_height]
puts [format "floorplan: starting utilization %.1f%% on a core %.3f um high" \
  [expr {100 * ($cell_area + $macro_area) / ($core_height * $core_width)}] $core_height]
set outer [expr {$core_height - 2 * $bank_height - $middle_band}]
set south_band [expr {$outer * $south_share}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]
puts [format "floorplan: south band %.2f um, middle band %.2f um, north band %.2f um" $south_band $middle_band [expr {$outer - $south_band}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $kit_dir/openRoad/make_tracks.tcl

# Bank columns: each bank is a facing pair around its pin street
set x0 $core_margin
set columns [list \
  [list $x0 MY] \
  [list [expr {$x0 + $bank_width + $street}] R0] \
  [list [expr {$x0 + 2 * $bank_width + $street + $back_gap}] MY] \
  [list [expr {$x0 + $core_width - $bank_width}] R0]]
set bank_rows [list \
  [expr {$core_margin + $south_band}] \
  [expr {$core_margin + $south_band + $bank_height + $middle_band}]]

# Snap a coordinate down to the M4 and M5 pitch, so pins land on tracks
proc on_grid {value} {
  return [expr {floor($value / 0.048 + 1e-6) * 0.048}]
}

# Find the data macros and group them by bank, taken from the instance name
set banks [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  set name [$inst getName]
  if {![regexp {bank[^0-9]*([0-9]+)} $name -> bank]} {
    error "floorplan: no bank number in $name"
  }
  dict lappend banks $bank $name
}

# Banks 0 and 1 in the south row, 2 and 3 in the north row
foreach bank [lsort -integer [dict keys $banks]] {
  set pair [lsort -dictionary [dict get $banks $bank]]
  set y [on_grid [lindex $bank_rows [expr {$bank / 2}]]]
  foreach name $pair side {0 1} {
    lassign [lindex $columns [expr {2 * ($bank % 2) + $side}]] x orient
    place_macro -macro_name $name -location [list [on_grid $x] $y] -orientation $orient
    puts "floorplan: bank $bank $name at [on_grid $x] $y $orient"
  }
}

# Link macro upright in the middle band, at the centre, pins west toward the manager
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x32"} continue
  set x [on_grid [expr {$die_width / 2 - $link_width / 2}]]
  set y [on_grid [expr {[lindex $bank_rows 0] + $bank_height + $macro_halo}]]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
  puts "floorplan: link [$inst getName] at $x $y R0"
}

# Spread a list of ports evenly along the south or north edge on pin tracks
proc place_edge_pins {names edge x_start x_end} {
  global die_height pin_layer
  set y [expr {$edge eq "south" ? 0.0 : $die_height}]
  set count [llength $names]
  set step [expr {($x_end - $x_start) / $count}]
  set index 0
  foreach name $names {
    set x [expr {[on_grid [expr {$x_start + ($index + 0.5) * $step}]] + 0.012}]
    place_pin -pin_name $name -layer $pin_layer -location [list $x $y] -pin_size {0.024 0.240} -force_to_die_boundary
    incr index
  }
}

# Port names in bit order
proc ports_like {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# South edge: each lane's data, sync and valid together, credits between lanes 1 and 2
set south {}
foreach lane {0 1 cred 2 3} {
  if {$lane eq "cred"} {
    lappend south {*}[ports_like cred_*]
    continue
  }
  foreach bit [ports_like lane_data*] {
    regexp {\[([0-9]+)\]} $bit -> index
    if {$index / 64 == $lane} {
      lappend south $bit
    }
  }
  lappend south "lane_sync\[[expr {2 * $lane}]\]" "lane_sync\[[expr {2 * $lane + 1}]\]" "lane_valid\[$lane\]"
}
place_edge_pins $south south $core_margin [expr {$die_width - $core_margin}]

# North edge: read data split over both halves, everything else in the middle
set north_low {}
set north_high {}
foreach bit [ports_like rdrsp_data*] {
  regexp {\[([0-9]+)\]} $bit -> index
  if {$index < 128} {
    lappend north_low $bit
  } else {
    lappend north_high $bit
  }
}
set north_middle {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match lane_* $name] || [string match cred_* $name] || [string match rdrsp_data* $name]} continue
  if {[$bterm getSigType] in {POWER GROUND}} continue
  lappend north_middle $name
}
set north [concat $north_low [lsort -dictionary $north_middle] $north_high]
place_edge_pins $north north $core_margin [expr {$die_width - $core_margin}]
puts "floorplan: [llength $south] pins south, [llength $north] pins north"

# Keep a third of the M6 tracks free for the cluster's routes in horizontal bands
set m6 [[$db getTech] findLayer M6]
set band_count 0
for {set y [expr {$core_margin + $m6_period - $m6_band}]} {$y < $die_height} {set y [expr {$y + $m6_period}]} {
  set top [expr {min($y + $m6_band, $die_height)}]
  odb::dbObstruction_create $block $m6 0 [expr {round($y * $dbu)}] [expr {round($die_width * $dbu)}] [expr {round($top * $dbu)}]
  incr band_count
}
puts "floorplan: $band_count M6 bands of $m6_band um every $m6_period um kept for the cluster"
