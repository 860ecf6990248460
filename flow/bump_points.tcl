# Bump sites and feed points of the cluster, shared by the grid
# (flow/igr_cluster.pdn.tcl), the bump record (flow/bumps.tcl) and the
# shift-mode IR analysis (flow/shift_ir.tcl)

# Side of a bump's pad, um
set bump_pad 16.0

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

# List the bump sites as x y net triples in microns. The array is centred on
# the die with as many sites as fit with every pad inside it, and its columns
# alternate between VSS, from the west, and VDD, so that each column of sites
# lands on top straps of one rail.
proc bump_sites {pitch pad} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [expr {[$die dx] / double($dbu)}]
  set height [expr {[$die dy] / double($dbu)}]
  set columns [expr {int(($width - $pad) / $pitch) + 1}]
  set rows [expr {int(($height - $pad) / $pitch) + 1}]
  set x0 [expr {[$die xMin] / double($dbu) + ($width - ($columns - 1) * $pitch) / 2}]
  set y0 [expr {[$die yMin] / double($dbu) + ($height - ($rows - 1) * $pitch) / 2}]
  set sites {}
  for {set column 0} {$column < $columns} {incr column} {
    set net [expr {$column % 2 ? "VDD" : "VSS"}]
    for {set row 0} {$row < $rows} {incr row} {
      lappend sites [expr {$x0 + $column * $pitch}] [expr {$y0 + $row * $pitch}] $net
    }
  }
  return $sites
}

# List a net's feed points as x y pairs. Each pad feeds every top-layer strap
# of its rail under it at points 4 um apart along the strap. A site with no
# strap of its rail under its pad, or with a strap of the other rail there,
# is an error.
proc bump_feed_points {net layer pitch pad} {
  set half [expr {$pad / 2.0}]
  set points {}
  foreach {x y site_net} [bump_sites $pitch $pad] {
    set under {}
    foreach rail {VDD VSS} {
      foreach box [strap_boxes $rail $layer] {
        lassign $box x0 y0 x1 y1
        if {$x1 > $x - $half && $x0 < $x + $half && $y1 > $y - $half && $y0 < $y + $half} {
          lappend under $rail $box
        }
      }
    }
    set own 0
    foreach {rail box} $under {
      if {$rail ne $site_net} {
        error [format "bumps: %s site at %.3f %.3f has a %s %s strap under its pad" $site_net $x $y $rail $layer]
      }
      incr own
    }
    if {$own == 0} {
      error [format "bumps: %s site at %.3f %.3f has no %s %s strap under its pad" $site_net $x $y $site_net $layer]
    }
    if {$site_net ne $net} continue

    foreach {rail box} [lsort -real -stride 2 -index {1 0} $under] {
      lassign $box x0 y0 x1 y1
      set centre [expr {($x0 + $x1) / 2}]
      for {set step [expr {-$half}]} {$step <= $half + 1e-6} {set step [expr {$step + 4.0}]} {
        if {$y + $step >= $y0 && $y + $step <= $y1} {
          lappend points $centre [expr {$y + $step}]
        }
      }
    }
  }
  return $points
}
