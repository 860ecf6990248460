# Supply straps and bump feed points of a level's grid, shared by the bump
# record (flow/bumps.tcl) and the shift-mode IR analysis (flow/shift_ir.tcl)

# Collect a net's strap shapes on one layer, in microns
proc strap_boxes {net layer} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set boxes {}
  foreach wire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
        lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
      }
    }
  }
  return $boxes
}

# A net's bumps sit over the crossings of its own straps on the top layer and
# the layer below. Each 16 um pad feeds its top strap at five points 4 um
# apart along the strap, centred on the crossing. Returns x y pairs.
proc crossing_points {net top_layer} {
  set level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
  set below [[[ord::get_db_tech] findRoutingLayer [expr {$level - 1}]] getName]
  set core [[ord::get_db_block] getCoreArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set bottom [expr {[$core yMin] / double($dbu)}]
  set top [expr {[$core yMax] / double($dbu)}]
  set points {}
  foreach column [strap_boxes $net $top_layer] {
    set x [expr {([lindex $column 0] + [lindex $column 2]) / 2}]
    foreach row [strap_boxes $net $below] {
      set y [expr {([lindex $row 1] + [lindex $row 3]) / 2}]
      if {$x < [lindex $row 0] || $x > [lindex $row 2]} {
        continue
      }
      foreach step {-8 -4 0 4 8} {
        if {$y + $step > $bottom && $y + $step < $top
            && $y + $step >= [lindex $column 1] && $y + $step <= [lindex $column 3]} {
          lappend points $x [expr {$y + $step}]
        }
      }
    }
  }
  return $points
}
