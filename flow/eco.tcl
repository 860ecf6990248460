# Timing ECO on the routed database by threshold swaps only: this session
# finds the swaps on extracted wires, flow/eco_apply.tcl makes them. The flavours of
# a cell share its layout but the implant, so a swap moves no pin and needs
# no new wire; the database stays routed as it is. (A detailed_route over the
# routed partition re-routed the whole die and collided with its own wires,
# and repair_timing -sequence vt_swap stopped with a segmentation fault.)

source flow/corners.tcl
source flow/$design.eco.tcl
read_db $build/7_route.odb
set ::clock_tree_built 1
source $kit_dir/setRC.tcl

# Extract the routed wires, as sign-off does
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/reports/eco.spef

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
# The functional constraints, which sign-off reads
set sdc_mode func
read_sdc flow/sdc/$design.sdc
foreach scene $scenes {
  read_spef -corner $scene $build/reports/eco.spef
}
puts "eco: before"
report_worst_slack -max
report_worst_slack -min

# The next faster or slower flavour of a master, or "" at the end
proc flavour_step {master direction} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem flavour]} {
    return ""
  }
  set order {R L SL}
  set index [expr {[lsearch $order $flavour] + ($direction eq "faster" ? 1 : -1)}]
  if {$index < 0 || $index > 2} {
    return ""
  }
  return $stem[lindex $order $index]
}

# Whether a cell drives a clock net: the clock tree stays as built, so that
# the insertion delay that the cluster balances against does not move
proc drives_clock {sta_inst} {
  foreach iterm [[sta::sta_to_db_inst $sta_inst] getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Data-path cells on the paths of a kind whose slack is under the margin (ps)
proc cells_on_paths {kind margin} {
  set cells {}
  foreach path_end [find_timing_paths -path_delay $kind -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
      set inst [$pin instance]
      if {$inst ne "NULL" && [$inst liberty_cell] ne "NULL"} {
        set name [get_full_name $inst]
        if {![drives_clock $inst]} {
          dict set cells $name $inst
        }
      }
    }
  }
  return $cells
}

# Setup: each cell on a path under the margin one flavour faster, a round at
# a time, until no path is under it or a round changes nothing. A swap keeps
# the cell's function, size and pins, so the library's restrictions on new
# cells do not apply.
set swaps {}
for {set round 1} {$round <= $eco_rounds} {incr round} {
  set changed 0
  dict for {name inst} [cells_on_paths max $eco_setup_margin_ps] {
    set master [[$inst liberty_cell] name]
    set target [flavour_step $master faster]
    if {$target ne ""} {
      replace_cell $inst $target
      lappend swaps $name $master $target
      incr changed
    }
  }
  puts "eco: setup round $round, $changed cells one flavour faster"
  if {$changed == 0} break
}

# Hold: each data-path cell on a path under zero hold slack one flavour
# slower, kept only where setup stays at its margin everywhere
set hold_swaps 0
for {set round 1} {$round <= $eco_rounds} {incr round} {
  set changed 0
  dict for {name inst} [cells_on_paths min 0.0] {
    set master [[$inst liberty_cell] name]
    set target [flavour_step $master slower]
    if {$target eq ""} {
      continue
    }
    replace_cell $inst $target
    if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $eco_setup_margin_ps} {
      replace_cell $inst $master
      continue
    }
    lappend swaps $name $master $target
    incr changed
    incr hold_swaps
  }
  puts "eco: hold round $round, $changed cells one flavour slower"
  if {$changed == 0} break
}
puts "eco: [expr {[llength $swaps] / 3}] swaps, $hold_swaps of them for hold"
# The swap list, by database names, for flow/eco_apply.tcl
set record [open $build/reports/eco_swaps.txt w]
foreach {name from to} $swaps {
  puts $record [list [[sta::sta_to_db_inst [get_cells $name]] getName] $from $to]
}
close $record

puts "eco: after"
report_worst_slack -max
report_worst_slack -min
report_checks {*}$setup_scenes -path_delay max -group_path_count 10 -digits 1 > $build/reports/eco_setup.rpt
report_checks {*}$hold_scenes -path_delay min -group_path_count 10 -digits 1 > $build/reports/eco_hold.rpt
# Extraction dropped the router's patches from this session's database, so
# the swaps are applied to the routed database in a session of its own
