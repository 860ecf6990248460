# Routed-database ECO of the last hold misses: delay cells ahead of each
# endpoint that misses hold at the fast corner, after the threshold swaps and
# the slew ECO (flow/eco.tcl, flow/clock_eco.tcl).
#
# The threshold-swap ECO can only slow a cell that is already on the path, and
# the slew ECO's reroute moves a few picoseconds of hold: on C12 one endpoint
# of the top, u_regs.port_rdata[23] from cfg_rdata[151], read -0.95 ps at FF in
# every mode after it (SO14), with no cell on the path left to slow.
#
# The stage times the database as sign-off does (flow/stage_timing.tcl): the
# routed wires extracted with the kit's rules, then one session for each mode
# and corner, with that corner's libraries alone and that mode's committed
# constraints, so that the ports' budgets count from the same reference
# register as sign-off's. Earlier versions timed both corners in one session
# with the functional constraints only; their reference stood 12 to 17 ps from
# sign-off's, and the margins that made up for it left the setup bound wrong
# (-6.9 ps at SS on 41 lanes of port 3 in SO20).
#
# Each endpoint under the margin at FF or SS in any mode gets
#   n = ceil((margin - worst hold at the corner) / the cell's delay there),
# the larger of the two corners' counts, at most hold_eco_max_cells, and no more than its worst setup
# at SS in any mode pays for at the cell's delay at SS while keeping the
# setup margin; an endpoint that cannot take enough is reported. The cells
# are inserted in a session with the fast corner alone; only the new cells
# may move, every other cell is locked, and only the nets whose pins changed
# lose their wires and are routed again.

set step [expr {[info exists ::env(HOLD_ECO_STEP)] ? $::env(HOLD_ECO_STEP) : "edit"}]

# Extract the routed wires in a session of its own: the extraction drops the
# router's patches from the database it reads (as flow/final.tcl notes), and
# the detailed routing below then found 386,032 violations on the untouched
# wires of C12 (stopped). This script runs itself for it.
if {$step eq "extract"} {
  set ::env(CORNERS) SS
  source flow/corners.tcl
  read_db $build/7_4_clock_eco.odb
  source $kit_dir/setRC.tcl
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  write_spef $build/reports/hold_eco.spef
  puts "hold_eco: extracted $build/reports/hold_eco.spef"
  exit
}

set ::env(CORNERS) FF
source flow/corners.tcl
source flow/$design.route.tcl
source flow/$design.hold_eco.tcl
set fast [lindex $scenes 0]

# Run one child session with the given environment, its output in this log
proc child {script settings} {
  # Set and afterwards restore only the named variables: unsetting the whole
  # env array cuts it off from the environment that exec passes on
  set saved {}
  foreach {name value} $settings {
    if {[info exists ::env($name)]} {
      dict set saved $name $::env($name)
    }
    set ::env($name) $value
  }
  set status [catch {exec openroad -no_init -no_splash -exit -threads $::env(THREADS) $script >@ stdout 2>@ stderr} message]
  foreach {name value} $settings {
    if {[dict exists $saved $name]} {
      set ::env($name) [dict get $saved $name]
    } else {
      unset ::env($name)
    }
  }
  if {$status} {
    error "hold_eco: the session $script ($settings) failed: $message"
  }
}
child flow/hold_eco.tcl {HOLD_ECO_STEP extract}

# Hold at FF and at SS, then setup at SS, of the endpoints under the margin,
# a session for each mode and corner. Sign-off judges hold at every corner:
# on C18's routes the partitions' outputs into the top's registers read
# -31.7 ps of hold at SS and held at FF, since the top's lines of buffers and
# the partitions' trees, matched on the mean of the two corners, stand about
# 20 ps apart the other way at each.
set table $build/reports/stage_timing_7_4_clock_eco.csv
file delete -force $table
set holds {}
foreach mode $hold_eco_modes {
  foreach corner {FF SS} {
    set list $build/reports/hold_eco_${mode}_[string tolower $corner]_hold.txt
    child flow/stage_timing.tcl [list STAGE_DB $build/7_4_clock_eco.odb SPEF $build/reports/hold_eco.spef \
      MODE $mode CORNER $corner STAGE 7_4_clock_eco STAGE_TABLE $table HOLD_LIST $list HOLD_MARGIN $hold_eco_margin_ps]
    set source [open $list]
    foreach line [split [string trim [read $source]] "\n"] {
      if {$line eq ""} continue
      lassign $line name slack is_port
      if {$is_port} {
        puts "hold_eco: $name is a port, in $mode at $corner: left"
        continue
      }
      if {![dict exists $holds $name $corner] || [dict get $holds $name $corner] > $slack} {
        dict set holds $name $corner $slack
      }
    }
    close $source
  }
}
set pins_file $build/reports/hold_eco_pins.txt
set out [open $pins_file w]
puts $out [join [dict keys $holds] "\n"]
close $out
set setups {}
foreach mode $hold_eco_modes {
  set list $build/reports/hold_eco_${mode}_ss.txt
  set settings [list STAGE_DB $build/7_4_clock_eco.odb SPEF $build/reports/hold_eco.spef \
    MODE $mode CORNER SS STAGE 7_4_clock_eco STAGE_TABLE $build/reports/hold_eco_setup_sessions.csv]
  if {[dict size $holds]} {
    lappend settings SETUP_PINS $pins_file SETUP_LIST $list
  }
  child flow/stage_timing.tcl $settings
  if {![dict size $holds]} continue
  set source [open $list]
  foreach line [split [string trim [read $source]] "\n"] {
    lassign $line name slack
    if {![dict exists $setups $name] || [dict get $setups $name] > $slack} {
      dict set setups $name $slack
    }
  }
  close $source
}

# A dry run stops here, with the tables written
if {[info exists ::env(HOLD_ECO_DRY)]} {
  dict for {name by_corner} $holds {
    puts [format "hold_eco: dry run: %s hold %s setup %s" $name $by_corner [dict get $setups $name]]
  }
  puts "hold_eco: dry run, [dict size $holds] endpoints under the margin; nothing written"
  exit
}

# With no endpoint under the margin the routed database stands as it is
if {![dict size $holds]} {
  set report [open $build/reports/hold_eco.txt w]
  puts $report "no endpoint under $hold_eco_margin_ps ps of hold at FF or SS in $hold_eco_modes"
  close $report
  puts "hold_eco: no endpoint under $hold_eco_margin_ps ps of hold at FF or SS; the database is written unchanged"
  read_db $build/7_4_clock_eco.odb
  write_db $build/7_5_hold_eco.odb
  exit
}

read_db $build/7_4_clock_eco.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
source $kit_dir/setRC.tcl
# Sign-off reads the extracted wires first and the constraints after them, so
# that the budgets' reference register (at_mean_arrival) is chosen on the
# extracted clock; read before the wires, it was chosen on unloaded ones
# (C18 in shift at SS: gate 8's enable register, 108 ps from the mean, against
# the phase marker's shift flop with the wires). The wires are read once more
# after the constraints, since a load set after them is timed wrongly until
# they are read again.
read_spef -corner $fast $build/reports/hold_eco.spef
set sdc_mode func
read_sdc flow/sdc/$design.sdc
read_spef -corner $fast $build/reports/hold_eco.spef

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

remove_fillers
set nets_before [net_pins]
set insts_before [inst_state]
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -start_incremental

# The delay cells of each endpoint, beside it
set report [open $build/reports/hold_eco.txt w]
puts $report [format "margin %.1f ps at FF, %s %.1f ps at FF and %.1f ps at SS, setup kept %.1f ps at SS, modes %s" \
  $hold_eco_margin_ps $hold_eco_cell $hold_eco_cell_ff_ps $hold_eco_cell_ss_ps $hold_eco_setup_margin_ps $hold_eco_modes]
if {[dict size $holds] > $hold_eco_max_endpoints} {
  error "hold_eco: [dict size $holds] endpoints under the margin, more than $hold_eco_max_endpoints: the tree or the routes need another look"
}
set serial 0
set added 0
set left {}
dict for {name by_corner} $holds {
  set setup [dict get $setups $name]
  # Enough cells for the margin at each corner where the endpoint is under it
  set wanted 0
  set hold 1e9
  dict for {corner slack} $by_corner {
    set cell_ps [expr {$corner eq "FF" ? $hold_eco_cell_ff_ps : $hold_eco_cell_ss_ps}]
    set wanted [expr {max($wanted, int(ceil(($hold_eco_margin_ps - $slack) / $cell_ps)))}]
    set hold [expr {min($hold, $slack)}]
  }
  set wanted [expr {min($hold_eco_max_cells, $wanted)}]
  set allowed [expr {max(0, int(floor(($setup - $hold_eco_setup_margin_ps) / $hold_eco_cell_ss_ps)))}]
  set count [expr {min($wanted, $allowed)}]
  set line [format "%s: hold %s, setup %.1f ps at SS, worst over the modes; %d cells wanted, %d allowed, %d added" \
    $name [join [lmap {corner slack} $by_corner {format "%.2f ps at %s" $slack $corner}] ", "] $setup $wanted $allowed $count]
  puts "hold_eco: $line"
  puts $report $line
  set pin [sta::find_pin $name]
  if {$pin eq "" || $pin eq "NULL"} {
    error "hold_eco: pin $name not found"
  }
  set iterm [sta::sta_to_db_pin $pin]
  for {set i 0} {$i < $count} {incr i} {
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
    set cell_name "hold_eco_$serial"
    [$iterm getNet] setDoNotTouch 0
    insert_buffer -buffer_cell $hold_eco_cell -load_pins [list $pin] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name $cell_name -net_name ${cell_name}_net
    set cell ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set cell [$other getInst]
      }
    }
    if {$cell eq "" || [[$cell getMaster] getName] ne $hold_eco_cell} {
      error "hold_eco: no $hold_eco_cell drives $name after the insertion"
    }
    incr added
  }
  dict for {corner slack} $by_corner {
    set cell_ps [expr {$corner eq "FF" ? $hold_eco_cell_ff_ps : $hold_eco_cell_ss_ps}]
    if {$slack + $count * $cell_ps < 0} {
      lappend left "$name ($corner)"
    }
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
