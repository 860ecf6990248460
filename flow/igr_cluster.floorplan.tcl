# Ingress cluster floorplan

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Partition size from its abstract
set partition [$db findMaster igr_port]
set partition_width [expr {[$partition getWidth] / double($dbu)}]
set partition_height [expr {[$partition getHeight] / double($dbu)}]

# Partitions sit on a grid that keeps their pin and M6 tracks in step with
# the cluster's (0.432 um in x, 0.192 um in y)
proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}
set x_pitch [expr {floor(($partition_width + $channel) / 0.432 + 1e-6) * 0.432}]
set row_y [snap_up [expr {$core_margin + $south_strip}] 0.192]

# Outline: eight partitions in a row, the top's strip along the north
set die_width [snap_up [expr {$core_margin + 7 * $x_pitch + $partition_width + $core_margin}] 0.054]
set die_height [snap_up [expr {$row_y + $partition_height + $north_strip + $core_margin}] 0.27]
puts [format "floorplan: partitions %.3f x %.3f um, channels %.3f um, die %.3f x %.3f um" \
  $partition_width $partition_height [expr {$x_pitch - $partition_width}] $die_width $die_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $kit_dir/openRoad/make_tracks.tcl

# Place port n's partition in column n, west to east
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "igr_port"} continue
  regexp {([0-9]+)$} [$inst getName] -> port
  set x [snap_up [expr {$core_margin + $port * $x_pitch}] 0.432]
  place_macro -macro_name [$inst getName] -location [list $x $row_y] -orientation R0
  dict set columns $port $x
  puts "floorplan: [$inst getName] at $x $row_y"
}

# Keep rows only in the north strip, where all the top's logic sits, and in
# the south strip under the partitions, which holds the buffers of the south
# pins: none fills the channels
set strip_bottom [expr {round(($row_y + $partition_height) * $dbu)}]
set south_top [expr {round($row_y * $dbu)}]
set removed 0
set south_rows 0
foreach row [$block getRows] {
  set y [lindex [$row getOrigin] 1]
  set top [expr {$y + [[$row getSite] getHeight]}]
  if {$top <= $south_top} {
    incr south_rows
  } elseif {$y < $strip_bottom} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "floorplan: $removed rows beside the partitions removed, $south_rows rows in the south strip"

# Snap a pin coordinate onto an M5 track
proc on_track {value} {
  return [expr {round(($value - 0.012) / 0.048) * 0.048 + 0.012}]
}

# Lane and credit pins straight under the partition pins they feed
set south 0
set south_tracks {}
set tied {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match lane_* $name] && ![string match cred_* $name]} continue
  set placed 0
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ne "igr_port"} continue
    set box [$iterm getBBox]
    set x [on_track [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]]
    place_pin -pin_name $name -layer $pin_layer -location [list $x 0] -pin_size {0.024 0.240} -force_to_die_boundary
    dict set south_tracks [expr {round($x / 0.048)}] $name
    set placed 1
    incr south
  }
  if {!$placed} {
    lappend tied $name
  }
}

# The top ties the fourth VL bit of each credit port: put it on the next free
# track east of the bit below it
foreach name $tied {
  regsub {\[3\]$} $name {[2]} neighbour
  dict for {track owner} $south_tracks {
    if {$owner eq $neighbour} break
  }
  while {[dict exists $south_tracks $track]} {
    incr track
  }
  set x [on_track [expr {$track * 0.048}]]
  place_pin -pin_name $name -layer $pin_layer -location [list $x 0] -pin_size {0.024 0.240} -force_to_die_boundary
  dict set south_tracks $track $name
  incr south
}

# Spread a list of ports evenly along part of the north edge on pin tracks
proc place_north_pins {names x_start x_end} {
  global die_height pin_layer
  set step [expr {($x_end - $x_start) / [llength $names]}]
  set index 0
  foreach name $names {
    set x [on_track [expr {$x_start + ($index + 0.5) * $step}]]
    place_pin -pin_name $name -layer $pin_layer -location [list $x $die_height] -pin_size {0.024 0.240} -force_to_die_boundary
    incr index
  }
}

# The top's own pins over the middle channel, each port's crossbar pins above its partition
set middle [expr {([dict get $columns 3] + $partition_width + [dict get $columns 4]) / 2}]
set global_start [expr {$middle - $global_pin_span / 2}]
set global_end [expr {$middle + $global_pin_span / 2}]
set crossbar [dict create]
set global {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || [string match lane_* $name] || [string match cred_* $name]} continue
  if {[regexp {_p([0-9])(\[|$)} $name -> port]} {
    dict lappend crossbar $port $name
  } elseif {[regexp {^scan_(in|out)\[([0-9]+)\]$} $name -> direction chain] && $chain < 32} {
    # Chains 4n to 4n+3 run through partition n, so their pins go above it
    dict lappend crossbar [expr {$chain / 4}] $name
  } else {
    lappend global $name
  }
}
place_north_pins [lsort -dictionary $global] $global_start $global_end
dict for {port names} $crossbar {
  set x_start [dict get $columns $port]
  set x_end [expr {$x_start + $partition_width}]
  if {$port == 3} {
    set x_end [expr {min($x_end, $global_start)}]
  } elseif {$port == 4} {
    set x_start [expr {max($x_start, $global_end)}]
  }
  place_north_pins [lsort -dictionary $names] $x_start $x_end
}
puts "floorplan: $south pins south under their partitions, [llength $global] top pins north"
