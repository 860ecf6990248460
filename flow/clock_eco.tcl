# Routed-database ECO of the SRAM clock pins and the slew misses, after the
# threshold swaps (flow/eco.tcl, flow/eco_apply.tcl).
#
# The SRAM branch leads the registers by about 130 to 150 ps at SS on the
# routes, where the tree's estimate gave about 80; an SRAM whose inputs miss
# setup at SS gets a chain of buffers between its leaf buffer and its clock
# pin, as long as its inputs' hold at FF allows (the chains are the settings'
# and their reasons are given there). Choosing chains in the session by
# timing each candidate in turn was tried: after a few inserted and removed
# chains the timer stopped with a segmentation fault. A net with a pin over
# the slew limit gets a larger driver, and where that is not enough a buffer
# half way along its wire (repair_design reads no extracted wires on a routed
# database and stopped the session with a heap corruption, run P11). Only the
# cells that this stage adds or resizes may move; every other cell is locked,
# and only the nets whose pins changed or whose cells moved lose their wires
# and are routed again. The cluster runs the same stage for its slew misses,
# with no SRAM chains.

source flow/corners.tcl
source flow/$design.route.tcl
source flow/$design.clock_eco.tcl
read_db $build/7_3_eco.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
source $kit_dir/setRC.tcl
# The threshold swaps keep every wire, so the ECO stage's extraction holds.
# Sign-off reads the extracted wires first and the constraints after them, so
# that the budgets' reference register (at_mean_arrival) is chosen on the
# extracted clock; read before the wires, it was chosen on unloaded ones
# (C18 in shift at SS: gate 8's enable register, 108 ps from the mean, against
# the phase marker's shift flop with the wires). The wires are read once more
# after the constraints, since a load set after them is timed wrongly until
# they are read again.
foreach scene $scenes {
  read_spef -corner $scene $build/reports/eco.spef
}
set sdc_mode func
read_sdc flow/sdc/$design.sdc
foreach scene $scenes {
  read_spef -corner $scene $build/reports/eco.spef
}
set slow [lindex $scenes 0]
set fast [lindex $scenes end]
puts "clock_eco: before"
report_worst_slack -max
report_worst_slack -min

# Connections of every net, to find afterwards what this stage changed
proc net_pins {} {
  global block
  set pins {}
  foreach net [$block getNets] {
    set list {}
    foreach iterm [$net getITerms] {
      lappend list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}
proc inst_state {} {
  global block
  set state {}
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

# Worst slack of the paths into a set of pins, in ps, at one scene
proc worst_into {pins kind scene} {
  set worst 1e6
  foreach path_end [find_timing_paths -to $pins -path_delay $kind -scenes $scene -group_path_count 1] {
    set slack [expr {[get_property $path_end slack] / 1.0}]
    set worst [expr {min($worst, $slack)}]
  }
  return $worst
}
proc worst_from {pin kind scene} {
  set worst 1e6
  foreach path_end [find_timing_paths -from $pin -path_delay $kind -scenes $scene -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path_end slack] / 1.0)}]
  }
  return $worst
}
proc sram_inputs {inst_name} {
  set pins {}
  foreach pin [get_pins -of_objects [get_cells $inst_name] -filter "direction==input"] {
    if {[get_property $pin lib_pin_name] ne "clk"} {
      lappend pins $pin
    }
  }
  return $pins
}
proc sram_margins {inst_name} {
  global slow fast
  set inputs [sram_inputs $inst_name]
  set clock [get_pins $inst_name/clk]
  return [list [worst_into $inputs max $slow] [worst_into $inputs min $fast] [worst_from $clock max $slow] [worst_from $clock min $fast]]
}

# Place a chain of buffers between an SRAM's leaf buffer and its clock pin,
# beside the leaf buffer; the legaliser finds the cells their sites
proc insert_chain {sram masters} {
  global block
  set iterm [$sram findITerm clk]
  set net [$iterm getNet]
  set leaf_output ""
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set leaf_output $other
    }
  }
  lassign [[$leaf_output getInst] getLocation] x y
  # The routing stage kept repair off the clock nets by dont_touch
  $net setDoNotTouch 0
  $iterm disconnect
  set driving $net
  set index 0
  foreach master_name $masters {
    set name "clkdly_[$sram getName]_$index"
    regsub -all {[^A-Za-z0-9_]} $name _ name
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $driving
    set driving [odb::dbNet_create $block "${name}_net"]
    $driving setSigType CLOCK
    [$cell findITerm Y] connect $driving
    incr index
  }
  $iterm connect $driving
}

# Incremental global routing from the routed database's own state, with the
# fill taken out so that new cells find free sites
remove_fillers
set nets_before [net_pins]
set insts_before [inst_state]
set before_names [dict keys $insts_before]
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -start_incremental

# Slew misses, on the extracted wires and ahead of any other edit:
# repair_design reads no extracted wires here (EST-0027, wire-load models,
# of which the kit has none), so each driver of a net with a pin over the
# limit takes a cell the settings' number of sizes larger on its ladder
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin slack]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}
proc net_driver {pin_name} {
  set pin [get_pins [string map {[ \\[ ] \\]} $pin_name]]
  set net [get_nets -of_objects $pin]
  foreach driver [get_pins -of_objects $net -filter "direction==output"] {
    return [get_cells -of_objects $driver]
  }
  return ""
}
set upsized {}
foreach pin [slew_violators] {
  set cell [net_driver $pin]
  if {$cell eq ""} {
    puts "clock_eco: $pin over the slew limit has no driver cell"
    continue
  }
  set name [get_full_name $cell]
  if {[dict exists $upsized $name]} continue
  set master [get_property $cell ref_name]
  if {![regexp {^([A-Z]+)x([0-9a-z]+)_(ASAP7_75t_[A-Z]+)$} $master -> kind size flavour] || ![dict exists $slew_ladders $kind]} {
    puts "clock_eco: $pin over the slew limit, driver $name is $master, which has no ladder: left"
    continue
  }
  set ladder [dict get $slew_ladders $kind]
  set index [lsearch -exact $ladder $size]
  if {$index < 0 || $index + $slew_steps >= [llength $ladder]} {
    puts "clock_eco: $pin over the slew limit, driver $name is $master, off the ladder: left"
    continue
  }
  set target ${kind}x[lindex $ladder [expr {$index + $slew_steps}]]_$flavour
  replace_cell $cell $target
  dict set upsized $name [list $master $target]
  puts "clock_eco: $pin over the slew limit, driver $name from $master to $target"
}
set remaining [slew_violators]
puts "clock_eco: [dict size $upsized] drivers upsized, [llength $remaining] pins still over the slew limit: $remaining"

# Where a larger driver does not bring a pin under the limit, the wire's own
# resistance sets the edge (P11: wire23394/A at 0.389 ns behind a BUFx10, 0.395
# ns behind the BUFx6f before it). Such load pins of a net move to a buffer
# half way between the driver and their centre, which halves the wire that
# each edge crosses and so divides its RC delay by about four.
set split_nets {}
foreach pin_name $remaining {
  set pin [get_pins [string map {[ \\[ ] \\]} $pin_name]]
  if {[get_property $pin direction] ne "input"} {
    puts "clock_eco: $pin_name over the slew limit is not a load pin: left"
    continue
  }
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  if {[$net getSigType] eq "CLOCK"} {
    puts "clock_eco: $pin_name over the slew limit is on the clock net [$net getName]: left to the tree"
    continue
  }
  dict lappend split_nets [$net getName] [sta::sta_to_db_pin $pin]
}
set slew_splits 0
dict for {net_name iterms} $split_nets {
  set net [$block findNet $net_name]
  set driver ""
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
  }
  if {$driver eq ""} {
    puts "clock_eco: net $net_name has no driver cell to split from: left"
    continue
  }
  set loads $iterms
  set box [$driver getBBox]
  set driver_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set driver_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set xs {}
  set ys {}
  foreach iterm $loads {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }
  set load_x [expr {[::tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set load_y [expr {[::tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set x [expr {round(($driver_x + $load_x) / 2.0)}]
  set y [expr {round(($driver_y + $load_y) / 2.0)}]
  incr slew_splits
  set name "slew_split_$slew_splits"
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $slew_split_buffer] $name]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  $net setDoNotTouch 0
  [$cell findITerm A] connect $net
  set output [odb::dbNet_create $block "${name}_net"]
  [$cell findITerm Y] connect $output
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  puts [format "clock_eco: net %s split by %s (%s) at (%.2f, %.2f) um for %s" $net_name $name $slew_split_buffer \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [join [lmap iterm $iterms {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}] " "]]
}
puts "clock_eco: $slew_splits nets split by a buffer for the slew limit"

# Clock pins over the settings' clock slew at the slow corner (sign-off's
# clock slew limit is at TT, where a clock edge is faster; the settings give
# the reason for their figure). The loads of such a pin's net are halved
# along the longer side of their spread until each part spreads no further
# than the settings' span; the part nearest the net's buffer stays on it, and
# each other part moves to a copy of that buffer at its middle, fed from the
# buffer's own input, so that its clock arrives through the same stages. A net
# whose loads already lie within the span has its buffer two sizes up its
# ladder instead.
proc load_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
proc load_span {iterms} {
  global dbu
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [load_point $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
}
proc load_groups {iterms span} {
  if {[llength $iterms] < 2 || [load_span $iterms] <= $span} {
    return [list $iterms]
  }
  set points [lmap iterm $iterms {list $iterm {*}[load_point $iterm]}]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set axis [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) > ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) ? 2 : 1}]
  set points [lsort -real -index $axis $points]
  set half [expr {[llength $points] / 2}]
  set first [lmap point [lrange $points 0 [expr {$half - 1}]] {lindex $point 0}]
  set second [lmap point [lrange $points $half end] {lindex $point 0}]
  return [concat [load_groups $first $span] [load_groups $second $span]]
}
set clock_slew_splits 0
set clock_slew_upsized 0
if {[info exists clock_slew_limit_ss_ps]} {
  set over {}
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_register_clock==1"] {
    set slew [get_property $pin slew_max]
    if {$slew > $clock_slew_limit_ss_ps} {
      set iterm [sta::sta_to_db_pin $pin]
      dict lappend over [[$iterm getNet] getName] $iterm
      puts [format "clock_eco: clock pin %s at %.1f ps of slew at %s" [get_full_name $pin] $slew [string toupper $slow]]
    }
  }
  dict for {net_name iterms} $over {
    set net [$block findNet $net_name]
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      puts "clock_eco: clock net $net_name has no buffer driving it: left"
      continue
    }
    set groups [load_groups $loads $clock_slew_group_span]
    # A part whose middle lies further from the buffer than half the span
    # gets a copy even when it is the only part: on C16b a BUFx16f clocked
    # eight registers 11 um apart from 68 um away, and read 75.9 ps at TT
    # after the step up (SO18)
    lassign [$driver getLocation] driver_x driver_y
    set near {}
    foreach group $groups {
      set xs {}
      set ys {}
      foreach iterm $group {
        lassign [load_point $iterm] x y
        lappend xs $x
        lappend ys $y
      }
      set distance [expr {(abs([::tcl::mathop::+ {*}$xs] / [llength $xs] - $driver_x) + abs([::tcl::mathop::+ {*}$ys] / [llength $ys] - $driver_y)) / double($dbu)}]
      lappend near [expr {$distance <= $clock_slew_group_span / 2.0}]
    }
    if {[llength $groups] == 1 && [lindex $near 0]} {
      set master [[$driver getMaster] getName]
      set ladder [dict get $slew_ladders BUF]
      if {![regexp {^BUFx([0-9a-z]+)_(ASAP7_75t_[A-Z]+)$} $master -> size flavour] ||
          [set index [lsearch -exact $ladder $size]] < 0 || $index + $slew_steps >= [llength $ladder]} {
        puts "clock_eco: clock net $net_name's loads lie within [format %.1f [load_span $loads]] um and its buffer $master is off the ladder: left"
        continue
      }
      set target BUFx[lindex $ladder [expr {$index + $slew_steps}]]_$flavour
      replace_cell [get_cells [$driver getName]] $target
      incr clock_slew_upsized
      puts [format "clock_eco: clock net %s's loads lie within %.1f um: its buffer %s from %s to %s" \
        $net_name [load_span $loads] [$driver getName] $master $target]
      continue
    }
    # The part nearest the buffer stays on it if it lies near; with none
    # near, every part gets a copy and the buffer goes
    set kept -1
    set kept_distance 1e18
    for {set i 0} {$i < [llength $groups]} {incr i} {
      if {![lindex $near $i]} continue
      foreach iterm [lindex $groups $i] {
        lassign [load_point $iterm] x y
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        if {$distance < $kept_distance} {
          set kept_distance $distance
          set kept $i
        }
      }
    }
    set input [[$driver findITerm A] getNet]
    $input setDoNotTouch 0
    $net setDoNotTouch 0
    for {set i 0} {$i < [llength $groups]} {incr i} {
      if {$i == $kept} continue
      set group [lindex $groups $i]
      set xs {}
      set ys {}
      foreach iterm $group {
        lassign [load_point $iterm] x y
        lappend xs $x
        lappend ys $y
      }
      set x [expr {round([::tcl::mathop::+ {*}$xs] / [llength $xs])}]
      set y [expr {round([::tcl::mathop::+ {*}$ys] / [llength $ys])}]
      incr clock_slew_splits
      set name "[$driver getName]_slew$clock_slew_splits"
      set copy [odb::dbInst_create $block [$driver getMaster] $name]
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      [$copy findITerm A] connect $input
      set output [odb::dbNet_create $block "${net_name}_slew$clock_slew_splits"]
      $output setSigType CLOCK
      [$copy findITerm Y] connect $output
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $output
      }
      puts [format "clock_eco: clock net %s: %d of its %d loads move to %s (%s) at (%.2f, %.2f) um, spread %.1f um" $net_name \
        [llength $group] [llength $loads] $name [[$driver getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
        [load_span $group]]
    }
    if {$kept < 0} {
      set driver_name [$driver getName]
      [$driver findITerm A] disconnect
      [$driver findITerm Y] disconnect
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      puts "clock_eco: clock net $net_name: no part lies near its buffer $driver_name, which goes with the net"
    }
  }
}
puts "clock_eco: $clock_slew_splits leaf buffer copies and $clock_slew_upsized larger leaf buffers for the clock slew"

# Registers on port paths far from the mean clock arrival. Sign-off holds
# them within 5% of the period of the mean at every corner, and a scan chain's
# first flop (its scan input from a pin) can sit on any leaf (P16: 55 ps
# after the mean at SS). Such a register's clock pin moves to the nearest leaf
# net whose loads arrive near the mean; no cell is added.
proc leaf_nets {} {
  global block
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[[[$iterm getInst] getMaster] isSequential]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength $loads] == 0} continue
    dict set leaves [$net getName] $loads
  }
  return $leaves
}
proc pin_arrival {iterm scene} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  sta::redirect_string_begin
  report_arrival -scene $scene $pin
  set text [sta::redirect_string_end]
  foreach line [split $text "\n"] {
    if {[regexp {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $line -> clock early late]} {
      return $late
    }
  }
  return ""
}
set port_register_moves 0
if {[info exists port_register_rule]} {
  dict with port_register_rule {}
  set registers [all_registers -edge_triggered]
  set clock_pins [get_pins -of_objects $registers -filter "is_register_clock==1"]
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ne "clk"} {
      lappend inputs $port
    }
  }
  set at_ports [concat \
    [get_cells -of_objects [get_fanout -from $inputs -endpoints_only -flat]] \
    [get_cells -of_objects [get_fanin -to [all_outputs] -startpoints_only -flat]]]
  set port_cells {}
  foreach cell $at_ports {
    dict set port_cells [get_full_name $cell] 1
  }
  set leaves [leaf_nets]
  foreach scene [list $slow $fast] {
    set total 0.0
    set count 0
    foreach pin $clock_pins {
      set arrival [pin_arrival [sta::sta_to_db_pin $pin] $scene]
      if {$arrival eq ""} continue
      set total [expr {$total + $arrival}]
      incr count
    }
    dict set mean $scene [expr {$total / $count}]
  }
  # Mean arrival of each leaf net's loads at both corners
  set leaf_arrival {}
  dict for {net_name loads} $leaves {
    set values {}
    foreach scene [list $slow $fast] {
      set total 0.0
      foreach iterm $loads {
        set total [expr {$total + [pin_arrival $iterm $scene]}]
      }
      lappend values [expr {$total / [llength $loads]}]
    }
    dict set leaf_arrival $net_name $values
  }
  set report [open $build/reports/clock_eco_port_registers.txt w]
  puts $report [format "mean clock arrival %.1f ps at %s, %.1f ps at %s; %d port registers" \
    [dict get $mean $slow] [string toupper $slow] [dict get $mean $fast] [string toupper $fast] [dict size $port_cells]]
  dict for {cell_name unused} $port_cells {
    set inst [$block findInst $cell_name]
    if {$inst eq "NULL"} continue
    set clock_iterm ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isClocked] || [[$iterm getMTerm] getName] in {CLK clk}} {
        set clock_iterm $iterm
      }
    }
    if {$clock_iterm eq "" || [$clock_iterm getNet] eq "NULL"} continue
    set offsets {}
    foreach scene [list $slow $fast] {
      set arrival [pin_arrival $clock_iterm $scene]
      if {$arrival eq ""} {
        set offsets {}
        break
      }
      lappend offsets [expr {$arrival - [dict get $mean $scene]}]
    }
    if {$offsets eq ""} continue
    lassign $offsets offset_slow offset_fast
    if {abs($offset_slow) <= $limit && abs($offset_fast) <= $limit} continue
    # Nearest leaf net whose loads arrive within the window of the mean
    lassign [load_point $clock_iterm] x y
    set own [[$clock_iterm getNet] getName]
    set best ""
    set best_distance 1e12
    dict for {net_name loads} $leaves {
      if {$net_name eq $own} continue
      lassign [dict get $leaf_arrival $net_name] leaf_slow leaf_fast
      if {abs($leaf_slow - [dict get $mean $slow]) > $window} continue
      if {abs($leaf_fast - [dict get $mean $fast]) > $window} continue
      foreach iterm $loads {
        lassign [load_point $iterm] lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best $net_name
        }
      }
    }
    set distance_um [expr {$best_distance / double($dbu)}]
    if {$best eq "" || $distance_um > $radius} {
      set line [format "%s %+.1f ps at %s, %+.1f ps at %s: no leaf within %.0f um and %.0f ps of the mean" \
        $cell_name $offset_slow [string toupper $slow] $offset_fast [string toupper $fast] $radius $window]
      puts "clock_eco: $line"
      puts $report $line
      continue
    }
    [$clock_iterm getNet] setDoNotTouch 0
    set target [$block findNet $best]
    $target setDoNotTouch 0
    $clock_iterm disconnect
    $clock_iterm connect $target
    incr port_register_moves
    lassign [dict get $leaf_arrival $best] leaf_slow leaf_fast
    set line [format "%s %+.1f ps at %s, %+.1f ps at %s: clock pin from %s to %s (loads %+.1f and %+.1f ps), nearest load %.1f um" \
      $cell_name $offset_slow [string toupper $slow] $offset_fast [string toupper $fast] $own $best \
      [expr {$leaf_slow - [dict get $mean $slow]}] [expr {$leaf_fast - [dict get $mean $fast]}] $distance_um]
    puts "clock_eco: $line"
    puts $report $line
  }
  close $report
}
puts "clock_eco: $port_register_moves port registers moved to another leaf"

# The chains that the settings give, one SRAM at a time, with the SRAMs'
# margins before and after on the extracted wires (the chains' own short nets
# counted at their pin loads until they are routed)
set report [open $build/reports/clock_eco_sram.txt w]
set margins {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $sram_masters [[$inst getMaster] getName]] < 0} continue
  set name [$inst getName]
  dict set margins $name [sram_margins $name]
}
# Chains sized from this build's own readings, where the settings give a rule
# instead of fixed chains: the fewest stage buffers ahead of the last buffer
# that bring the inputs' setup at SS to the target by the cells' delays, as
# long as the inputs' hold at FF and the outputs' setup at SS keep their
# floors. Fixed chains sized on one build's routes missed on the next: P13's
# six buffers for bank 3 high left P14's inputs at -8.7 ps of hold at FF.
if {[info exists sram_chain_rule]} {
  set sram_delay_chains {}
  dict with sram_chain_rule {}
  dict for {name values} $margins {
    lassign $values setup_in hold_in setup_out hold_out
    if {$setup_in >= $setup_target} continue
    set stages 0
    while {$setup_in + $last_ss + $stages * $stage_ss < $setup_target && $stages < $max_stages} {
      incr stages
    }
    while {$stages > 0 && ($hold_in - $last_ff - $stages * $stage_ff < $hold_floor || $setup_out - $last_ss - $stages * $stage_ss < $setup_target)} {
      incr stages -1
    }
    if {$hold_in - $last_ff - $stages * $stage_ff < $hold_floor || $setup_out - $last_ss - $stages * $stage_ss < $setup_target} {
      puts [format "clock_eco: %s setup in %.1f ps and no chain within the floors" $name $setup_in]
      continue
    }
    dict set sram_delay_chains $name [concat [lrepeat $stages $stage_master] [list $last_master]]
    puts [format "clock_eco: %s setup in %.1f ps, hold in %.1f ps: %d stage buffers and the last, by the cells' delays setup in %.1f, hold in %.1f ps" \
      $name $setup_in $hold_in $stages [expr {$setup_in + $last_ss + $stages * $stage_ss}] [expr {$hold_in - $last_ff - $stages * $stage_ff}]]
  }
}
dict for {name chain} $sram_delay_chains {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "clock_eco: no SRAM $name"
  }
  insert_chain $inst $chain
  puts "clock_eco: $name gets $chain"
}
dict for {name before} $margins {
  set after [sram_margins $name]
  set chain [expr {[dict exists $sram_delay_chains $name] ? [dict get $sram_delay_chains $name] : "none"}]
  foreach {label values} [list "as routed" $before "with chain" $after] {
    lassign $values setup_in hold_in setup_out hold_out
    set line [format "%-32s %-10s setup in %7.1f, hold in %7.1f, setup out %7.1f, hold out %7.1f ps" $name $label $setup_in $hold_in $setup_out $hold_out]
    puts "clock_eco: $line"
    puts $report $line
  }
  puts $report "  chain: $chain"
}
close $report

# Legalise the new and resized cells with every other cell locked
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $insts_before $name]} continue
  if {[lindex [dict get $insts_before $name] 0] ne [[$inst getMaster] getName]} continue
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

# The nets whose pins changed or whose cells moved lose their wires
set nets_after [net_pins]
set insts_after [inst_state]
set moved {}
dict for {name state} $insts_after {
  if {![dict exists $insts_before $name] || [dict get $insts_before $name] ne $state} {
    dict set moved $name 1
  }
}
set removed 0
foreach name $before_names {
  if {![dict exists $insts_after $name]} {
    incr removed
  }
}
set changed {}
dict for {net pins} $nets_after {
  if {![dict exists $nets_before $net] || [dict get $nets_before $net] ne $pins} {
    dict set changed $net 1
    continue
  }
  foreach pin $pins {
    if {[dict exists $moved [lindex [split $pin /] 0]]} {
      dict set changed $net 1
      break
    }
  }
}
set rerouted 0
foreach net_name [dict keys $changed] {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "clock_eco: [dict size $moved] cells new, resized or moved, $removed removed, $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $build/reports/clock_eco_congestion.rpt

# Fill the free sites again and route the changed nets
filler_placement $fill_cells
check_placement -verbose
global_connect

# The router rips up and reroutes nets around the changes, the tree's trunk
# nets with them, and their non-default rule (double spacing) then failed at
# the trunk buffers' pins beside the rails: on P13 and P14 the stage's routing
# stuck at 20 and 19 markers, most between VDD and clknet_0_clk,
# clknet_1_0_1_clk and clknet_1_1_1_clk on M1 and M2, whose pins and cells
# the stage had not changed. Where the settings say so, the rule comes off
# every net for this routing: the wires that stay keep the spacing they were
# routed with, and what is rerouted takes the layers' own rules.
if {[info exists eco_route_default_rule] && $eco_route_default_rule} {
  set cleared {}
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      lappend cleared [$net getName]
    }
  }
  puts "clock_eco: non-default rule taken off [llength $cleared] nets for the routing: [join $cleared {, }]"
}
# The router can stop with DRT-1231 (a pin without an access point) on a net
# that this stage did not touch, as it did on P10's database at the SE pin of
# a flop 140 um from every change; that net then loses its wires too, and the
# router runs again. The pins are read from this stage's log.
set log_file $build/logs/7_clock_eco.log
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $build/reports/clock_eco_drc.rpt -verbose 1} message]} break
  if {![string match *DRT-1231* $message] || $attempt >= $route_attempts} {
    error "clock_eco: detailed routing stopped on attempt $attempt: $message"
  }
  set source [open $log_file]
  set text [read $source]
  close $source
  # The pins alone, then sorted: sorted with their matches, the pairs fell
  # apart and only one of two pins was freed (C16c)
  set pins {}
  foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    lappend pins $pin
  }
  set freed 0
  # The nets that this stage changed lose the wires of the stopped attempt
  # too, so that every attempt starts from the stage's own state: on P13 the
  # second attempt kept the first's 20 markers to its end
  foreach net_name [dict keys $changed] {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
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
      puts "clock_eco: attempt $attempt stopped at $pin without an access point; net [[$iterm getNet] getName] to route again"
    }
  }
  if {$freed == 0} {
    error "clock_eco: detailed routing stopped with DRT-1231 and no net left to free: $message"
  }
}
write_db $build/7_4_clock_eco.odb
