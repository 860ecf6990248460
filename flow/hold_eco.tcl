# Routed-database ECO of the last hold misses: a delay cell ahead of each
# endpoint that misses hold at the fast corner on this stage's own extraction,
# after the threshold swaps and the slew ECO (flow/eco.tcl, flow/clock_eco.tcl).
#
# The threshold-swap ECO can only slow a cell that is already on the path, and
# the slew ECO's reroute moves a few picoseconds of hold: on C12 one endpoint
# of the top, u_regs.port_rdata[23] from cfg_rdata[151], read -0.95 ps at FF in
# every mode after it (SO14), with no cell on the path left to slow. Each such
# endpoint gets delay cells between its net and its pin, one at a time while
# it stays under the margin, as long as its setup at the slow corner keeps the
# settings' margin; a cell that would break setup is taken out again and the
# endpoint is reported. Only the new cells may move; every other cell is
# locked, and only the nets whose pins changed lose their wires and are routed
# again.

source flow/corners.tcl
source flow/$design.route.tcl
source flow/$design.hold_eco.tcl

# Extract the routed wires, as sign-off does, in a session of its own: the
# extraction drops the router's patches from the database it reads (as
# flow/final.tcl notes), and the detailed routing below then found 386,032
# violations on the untouched wires of C12 (stopped). This script runs itself
# for it.
if {[info exists ::env(HOLD_ECO_EXTRACT)]} {
  read_db $build/7_4_clock_eco.odb
  source $kit_dir/setRC.tcl
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  write_spef $build/reports/hold_eco.spef
  puts "hold_eco: extracted $build/reports/hold_eco.spef"
  exit
}
set ::env(HOLD_ECO_EXTRACT) 1
exec openroad -no_init -no_splash -exit -threads $::env(THREADS) flow/hold_eco.tcl >@ stdout 2>@ stderr
unset ::env(HOLD_ECO_EXTRACT)

read_db $build/7_4_clock_eco.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
source $kit_dir/setRC.tcl
set sdc_mode func
read_sdc flow/sdc/$design.sdc
foreach scene $scenes {
  read_spef -corner $scene $build/reports/hold_eco.spef
}
set slow [lindex $scenes 0]
set fast [lindex $scenes end]
puts "hold_eco: before"
report_worst_slack -max
report_worst_slack -min

# Connections of every net and the state of every cell, to find afterwards
# what this stage changed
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

# Worst slack into one pin, in ps, at one scene
proc pin_slack {pin kind scene} {
  set worst 1e6
  foreach path_end [find_timing_paths -to $pin -path_delay $kind -scenes $scene -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path_end slack] / 1.0)}]
  }
  return $worst
}

# How much later at the fast corner this session's reference register for a
# clock's port budgets stands than sign-off's, in ps. An input delay counts
# from the register nearest the mean clock arrival (at_mean_arrival). This
# session has both corners loaded and takes the register nearest the mean at
# both; sign-off reads one corner a session and takes the register nearest
# that corner's mean. On C15 this session took desc_block_p1[0], 12.7 ps
# after the mean at FF, and sign-off desc_bytes_p5[10], at the mean: the
# lanes into u_port3 read +9.6 ps of hold here and -2.0 ps at sign-off (SO17).
proc reference_shift {clock scene} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict exists $means $scene]} {
    error "hold_eco: no mean clock arrival of $clock at $scene"
  }
  set chosen ""
  foreach key [array names ::clock_arrival::chosen "$name,*"] {
    set chosen $::clock_arrival::chosen($key)
  }
  if {$chosen eq "" || ![dict exists $pins $chosen $scene]} {
    error "hold_eco: the constraints took no reference register for $name"
  }
  set mean [dict get $means $scene]
  set nearest ""
  set nearest_off 1e9
  dict for {pin corners} $pins {
    if {![dict exists $corners $scene]} continue
    set off [expr {abs([dict get $corners $scene] - $mean)}]
    if {$off < $nearest_off} {
      set nearest_off $off
      set nearest $pin
    }
  }
  set shift [expr {([dict get $pins $chosen $scene] - [dict get $pins $nearest $scene]) * 1e12}]
  puts [format "hold_eco: %s's reference here %s, at %s %.1f ps from sign-off's (%s)" \
    $name [sta::get_full_name $chosen] [string toupper $scene] $shift [sta::get_full_name $nearest]]
  return $shift
}

# Endpoints under the hold margin at the fast corner. An endpoint with a
# path from an input port, a partition's pin too, has the inputs' margin:
# the common margin plus the reference's shift above, and at least the
# settings' input margin (on C14 this stage timed rdreq_words_p2[6] into
# port_rdreq_words[22] from desc_block_p1[0] at +12.7 ps, sign-off from
# rdrsp_data_p6[203] at -0.49 ps, SO16). Each endpoint's setup at the slow
# corner still bounds its delay cells.
proc hold_endpoints {} {
  global fast hold_eco_margin_ps hold_eco_input_margin_ps hold_eco_max_endpoints endpoint_margins endpoint_pins
  set shift 0.0
  foreach clock {clk_core clk_fabric} {
    set shift [expr {max($shift, [reference_shift $clock $fast])}]
  }
  set input_margin [expr {max($hold_eco_input_margin_ps, $hold_eco_margin_ps + $shift)}]
  puts [format "hold_eco: inputs' margin %.1f ps" $input_margin]
  set endpoint_margins {}
  set endpoint_pins {}
  set pins {}
  foreach {margin from} [list $hold_eco_margin_ps {} $input_margin [list -from [all_inputs -no_clocks]]] {
    foreach path_end [find_timing_paths -path_delay min -scenes $fast -slack_max $margin {*}$from \
                        -group_path_count $hold_eco_max_endpoints -endpoint_path_count 1] {
      set pin [$path_end pin]
      if {[$pin is_top_level_port]} {
        puts "hold_eco: [get_full_name $pin] is a port: left"
        continue
      }
      set name [get_full_name $pin]
      if {![dict exists $endpoint_margins $name] || [dict get $endpoint_margins $name] < $margin} {
        dict set endpoint_margins $name $margin
      }
      # The timer's own pin: a partition's bus pin is not found again by its
      # name with the brackets escaped (C16a)
      if {![dict exists $endpoint_pins $name]} {
        dict set endpoint_pins $name $pin
      }
      lappend pins $name
    }
  }
  return [lsort -unique $pins]
}

# With no endpoint under the margin the routed database stands as it is
set endpoints [hold_endpoints]
if {![llength $endpoints]} {
  set report [open $build/reports/hold_eco.txt w]
  puts $report "no endpoint under $hold_eco_margin_ps ps of hold at [string toupper $fast]"
  close $report
  puts "hold_eco: no endpoint under $hold_eco_margin_ps ps of hold at [string toupper $fast]; the database is written unchanged"
  write_db $build/7_5_hold_eco.odb
  exit
}

remove_fillers
set nets_before [net_pins]
set insts_before [inst_state]
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -start_incremental

# One delay cell at a time ahead of each endpoint, beside it
set report [open $build/reports/hold_eco.txt w]
set serial 0
set added 0
set left {}
foreach pin_name $endpoints {
  set pin [dict get $endpoint_pins $pin_name]
  set hold [pin_slack $pin min $fast]
  set setup [pin_slack $pin max $slow]
  set line [format "%s: hold %.2f ps at %s, setup %.1f ps at %s as routed, margin %.1f ps" $pin_name $hold [string toupper $fast] $setup [string toupper $slow] [dict get $endpoint_margins $pin_name]]
  puts "hold_eco: $line"
  puts $report $line
  set margin [dict get $endpoint_margins $pin_name]
  set cells 0
  while {$hold < $margin && $cells < $hold_eco_max_cells} {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    # A partition's origin is its corner: a cell for its pin starts beside
    # the pin's driver, the top's port buffer
    if {[[$inst getMaster] isBlock]} {
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
          lassign [[$other getInst] getLocation] x y
        }
      }
    }
    incr serial
    set name "hold_eco_$serial"
    [$iterm getNet] setDoNotTouch 0
    insert_buffer -buffer_cell $hold_eco_cell -load_pins [list $pin] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name $name -net_name ${name}_net
    # The new cell drives the endpoint's net now (the command may append a
    # number to the names it is given)
    set cell ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set cell [$other getInst]
      }
    }
    if {$cell eq "" || [[$cell getMaster] getName] ne $hold_eco_cell} {
      error "hold_eco: no $hold_eco_cell drives $pin_name after the insertion"
    }
    set name [$cell getName]
    set new_hold [pin_slack $pin min $fast]
    set new_setup [pin_slack $pin max $slow]
    if {$new_setup < $hold_eco_setup_margin_ps} {
      # Take the cell out again: its input net drives the pin once more
      set input [[$cell findITerm A] getNet]
      set output [[$cell findITerm Y] getNet]
      $iterm disconnect
      [$cell findITerm A] disconnect
      [$cell findITerm Y] disconnect
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $output
      $iterm connect $input
      set line [format "  %s would leave setup %.1f ps, under the margin of %.1f ps: taken out, hold stays %.2f ps" \
        $hold_eco_cell $new_setup $hold_eco_setup_margin_ps $hold]
      puts "hold_eco: $line"
      puts $report $line
      break
    }
    incr cells
    incr added
    set line [format "  %s %s: hold %.2f ps, setup %.1f ps" $name $hold_eco_cell $new_hold $new_setup]
    puts "hold_eco: $line"
    puts $report $line
    set hold $new_hold
  }
  if {$hold < 0} {
    lappend left $pin_name
  }
}
close $report
puts "hold_eco: $added delay cells added, [llength $left] endpoints still under 0 ps: $left"

# Legalise the new cells with every other cell locked
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $insts_before [$inst getName]]} continue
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

# The nets whose pins changed lose their wires
set nets_after [net_pins]
set rerouted 0
dict for {net_name pins} $nets_after {
  if {[dict exists $nets_before $net_name] && [dict get $nets_before $net_name] eq $pins} continue
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "hold_eco: $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $build/reports/hold_eco_congestion.rpt

# Fill the free sites again and route the changed nets; a stop at a pin
# without an access point frees that pin's net and runs the router again, as
# in the slew ECO (flow/clock_eco.tcl)
filler_placement $fill_cells
check_placement -verbose
global_connect
set log_file $build/logs/7_hold_eco.log
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $build/reports/hold_eco_drc.rpt -verbose 1} message]} break
  if {![string match *DRT-1231* $message] || $attempt >= $route_attempts} {
    error "hold_eco: detailed routing stopped on attempt $attempt: $message"
  }
  set source [open $log_file]
  set text [read $source]
  close $source
  set freed 0
  # The pins alone, then sorted: sorted with their matches, the pairs fell
  # apart and only one of two pins was freed (the slew ECO on C16c)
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
      puts "hold_eco: attempt $attempt stopped at $pin without an access point; net [[$iterm getNet] getName] to route again"
    }
  }
  if {$freed == 0} {
    error "hold_eco: detailed routing stopped with DRT-1231 and no net left to free: $message"
  }
}
write_db $build/7_5_hold_eco.odb
