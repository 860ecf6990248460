# Partition clock branches and the top's delay lines

source flow/clock_arrival.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Split the leaves of the gated subtrees too. The tree builder names them
# clknet_N_M__leaf_NET, which the tree stage's split (flow/clock_leaves.tcl,
# leaves named clknet_leaf_*) passes over: on C10 two such leaves below
# clock gate 7's clone clocked 13 and 9 registers over 175 and 184 um from one
# BUFx12 each, and their registers read up to 106 ps of clock slew at TT
# (SO12). The same script runs here with the gated leaves' names.
#
# Here a leaf of two or three registers is split too, where the tree stage
# leaves a leaf of fewer than four: on C12 one leaf below the clone of gate 7
# clocked two registers 216 um apart from a BUFx12 between them, and
# u_retime7.port_cfg_valid read 94.1 ps of clock slew at TT against 60 ps
# (SO14). The tree stage's own leaves (clknet_leaf_*) are left as that stage
# split them: split again here, their copies stretched the nets that feed
# them, and repair_design stopped on one of those, which the tree keeps from
# repair (RSZ-3006 on a BUFx16f's net over 143 um, C16a); a slow leaf of
# theirs is the slew ECO's (flow/clock_eco.tcl).
set source [open flow/clock_leaves.tcl]
set leaf_split [string map {clknet_leaf_* clknet_*__leaf_* {[llength $sinks] < 4} {[llength $sinks] < 2}} [read $source]]
close $source
if {[string first {[llength $sinks] < 2} $leaf_split] < 0} {
  error "partition_clock: the leaf split's size test was not found in flow/clock_leaves.tcl"
}
eval $leaf_split
unset leaf_split

# The tree builder moves a clock gate to the middle of its registers. Where
# the level's clock structure placed its gates (flow/clock_spine.tcl), put
# them back: gate n stands above partition n's clock pin, so that its branch
# to the pin is short and its line of buffers starts there.
if {[info exists gate_locations]} {
  set restored 0
  dict for {name location} $gate_locations {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "partition_clock: clock gate $name is gone after the tree"
    }
    if {[$inst getLocation] ne $location} {
      $inst setLocation {*}$location
      $inst setPlacementStatus PLACED
      incr restored
    }
  }
  detailed_placement
  puts "partition_clock: $restored clock gates put back where the spine placed them"
}

# Balance on the mean of the slow and fast corners. The lines are chains of
# buffers, whose delay grows more from FF to SS than the partition's tree,
# where wire delay has a larger share: matched at FF alone, the top's
# registers ran about 130 ps behind the partitions' at SS (run C7).
set saved_scene $setup_scene
set balance_scenes [lmap corner $partition_balance_corners {string tolower $corner}]

# Arrivals averaged over the balance corners
proc balanced_arrival {pin} {
  global setup_scene balance_scenes
  set saved $setup_scene
  set total 0.0
  foreach scene $balance_scenes {
    set setup_scene [list -scene $scene]
    set total [expr {$total + [max_rise_arrival $pin]}]
  }
  set setup_scene $saved
  return [expr {$total / [llength $balance_scenes]}]
}
proc balanced_mean {pins} {
  global setup_scene balance_scenes
  set saved $setup_scene
  set total 0.0
  foreach scene $balance_scenes {
    set setup_scene [list -scene $scene]
    lassign [mean_arrival $pins] mean count
    set total [expr {$total + $mean}]
  }
  set setup_scene $saved
  return [list [expr {$total / [llength $balance_scenes]}] $count]
}

# The partition's own insertion delay at those corners, from its final run
set latency_file [open $partition_latency_report]
set latency_by_corner [read $latency_file]
close $latency_file
set partition_latency 0.0
foreach corner $partition_balance_corners {
  set partition_latency [expr {$partition_latency + [dict get $latency_by_corner $corner] / [llength $partition_balance_corners]}]
  puts [format "partition_clock: partition insertion delay %.1f ps at %s" [dict get $latency_by_corner $corner] $corner]
}

# Registers below a clock net, through the tree's buffers
proc clock_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match clkbuf* [$inst getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[llength [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]" -filter "is_register_clock==1"]]} {
        lappend sinks [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $sinks
}

# Take out the delay buffers that the tree builder put above the clock gates.
# It balanced each gate's registers against the others' while the gates still
# drove them; the lines below take every register off its gate and balance it
# to its partition, so those delays only shift the gates apart: on the first
# routed cluster (run C5) the gates' clock inputs spread over 81 ps at FF and
# 145 ps at SS, behind chains of up to seven delay buffers, and the port
# registers' skew missed its limit.
set removed 0
foreach inst [$block getInsts] {
  if {![string match delaybuf_* [$inst getName]]} continue
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  [$inst findITerm A] disconnect
  [$inst findITerm Y] disconnect
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr removed
}
puts "partition_clock: $removed delay buffers of the tree builder removed"

# Repeat the long clock wires now, ahead of the balancing. The tree stage's
# repair after this hook put buffers on the nets from the root to the gates
# (max_length5889 ahead of gate 3, wire5891 ahead of gate 7, run C6), after
# the lines had been matched; every clock net is then kept from later repair.
estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement

# Each gate's enable register stands beside its gate and gets a line of its
# own from the gate's clock input, to halfway between the gate's clock and the
# balanced registers. At SS the balanced registers see the clock about 760 ps
# after the gates do, so on the balanced lines the enable register's long wire
# to its gate missed the gate's 106 ps enable setup (-44.9 ps at gate 7 on run
# C7), and on the gate's own clock the wire from the test controller missed
# the register's setup (-228 ps in a trial); halfway, both have about 240 ps.
set enable_registers {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [string match clone_* [$inst getName]]} continue
  set net [[$inst findITerm ENA] getNet]
  set register ""
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[regexp {^(BUF|INV)} $master]} {
      set net [[$driver findITerm A] getNet]
      continue
    }
    if {[regexp {^(DFF|SDF)} $master]} {
      set register $driver
    }
    break
  }
  if {$register eq ""} continue
  [$register findITerm CLK] disconnect
  [$register findITerm CLK] connect [[$inst findITerm CLK] getNet]
  $register setLocation {*}[$inst getLocation]
  $register setPlacementStatus PLACED
  lappend enable_registers [$register getName]
  dict set enable_gates [$register getName] [get_pins "[$inst getName]/CLK"]
}

# Repeat the wire from the test controller to each enable register, which now
# stands by its gate up to about 480 um away. Placement's buffers on it were
# placed for the register's old place: with them, the last buffer drove 73 fF
# at 1.1 ns of slew, and scan_en missed shift's setup into gate 0's enable
# register by 152.5 ps at this stage and 48.9 ps after the global route's
# repair (trial C24). The buffers between the register and the last logic
# cell come out, and a chain of repeaters on the straight line takes their
# place. Repair keeps off them: the tree stage's setup repair, which reads the
# flow's own mode, took three of gate 7's six out again and left its register
# 87.3 ps short in shift (C24).
if {[info exists enable_wire_step_um]} {
  set repeater_master [[ord::get_db] findMaster $enable_wire_buffer]
  set repeater_serial 0
  foreach name $enable_registers {
    set register [$block findInst $name]
    set data [$register findITerm D]
    set net [$data getNet]
    set removed 0
    while {1} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]] || [llength [$net getITerms]] != 2} break
      set input [[$driver findITerm A] getNet]
      $data disconnect
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      $data connect $input
      set net $input
      incr removed
    }
    if {$driver eq ""} continue
    lassign [$driver getLocation] x0 y0
    lassign [$register getLocation] x1 y1
    set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
    set stages [expr {int($length / $enable_wire_step_um)}]
    set kept {}
    $data disconnect
    set input $net
    for {set stage 1} {$stage <= $stages} {incr stage} {
      set fraction [expr {double($stage) / ($stages + 1)}]
      set repeater [odb::dbInst_create $block $repeater_master "enable_repeater_[incr repeater_serial]"]
      set output [odb::dbNet_create $block "enable_wire_$repeater_serial"]
      [$repeater findITerm A] connect $input
      [$repeater findITerm Y] connect $output
      $repeater setLocation [expr {round($x0 + $fraction * ($x1 - $x0))}] [expr {round($y0 + $fraction * ($y1 - $y0))}]
      $repeater setPlacementStatus PLACED
      lappend kept $repeater $output
      set input $output
    }
    $data connect $input
    foreach object $kept {
      $object setDoNotTouch 1
    }
    puts [format "partition_clock: %s %.0f um from %s, %d buffers out, %d repeaters in" \
      $name $length [$driver getName] $removed $stages]
  }
}
detailed_placement
estimate_parasitics -placement
puts "partition_clock: [llength $enable_registers] gate enable registers on their gates' clock inputs"

# Each clock gate's output net, by gate number. A clone of a gate that
# placement repair made keeps its own subtree and gets a line of its own to
# its gate's target, under a key from 200 up: merged into its gate after the
# tree, a clone left that subtree rooted where the clone stood, 375 ps late at
# FF (run C6); merged before the tree, gate 7 stood at the middle of loads
# that span 670 um, 470 um from its partition's pin (run C7, stopped).
set gate_nets {}
set gate_numbers {}
set gate_names {}
set clone_key 200
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {[regexp {gen_gate\\?\[([0-9]+)\\?\]} [$inst getName] -> gate]} {
    set key [expr {[string match clone_* [$inst getName]] ? [incr clone_key] : $gate}]
    dict set gate_nets $key [[$inst findITerm GCLK] getNet]
    dict set gate_numbers $key $gate
    dict set gate_names $key [$inst getName]
  }
}

# Registers on the ungated core clock (the test controller's), grouped by
# their clock net: each group gets a line of its own to the partitions' mean,
# like gate 8, so that the ports' budgets hold for them too
set sinks {}
set nets [list [[$block findBTerm $ungated_clock_port] getNet]]
set group 100
while {[llength $nets]} {
  set nets [lassign $nets current]
  set flops {}
  foreach iterm [$current getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] || [lsearch -exact $enable_registers [$inst getName]] >= 0} continue
    if {[regexp $shift_side_pattern [$inst getName]]} continue
    if {[string match BUF* $master] || [string match clkbuf* [$inst getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    } elseif {[llength [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]" -filter "is_register_clock==1"]]} {
      lappend flops [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  if {[llength $flops]} {
    dict set gate_nets $group $current
    dict set gate_numbers $group -1
    dict set gate_names $group "[llength $flops] ungated registers on [$current getName]"
    dict set sinks $group $flops
    incr group
  }
}

# The enable registers' groups, under keys from 300 up
set group 300
foreach name $enable_registers {
  set register [$block findInst $name]
  dict set gate_nets $group [[$register findITerm CLK] getNet]
  dict set gate_numbers $group -2
  dict set gate_names $group "enable register $name"
  dict set sinks $group [list [get_pins "$name/CLK"]]
  dict set enable_gate_pins $group [dict get $enable_gates $name]
  incr group
}

# The phase marker's shift flop drives the scan_phase pin in shift, when the
# core clock reaches only the test controller's flops, most of them the
# enable registers above; its twin drives the pin in func and capture. On C15
# the one marker flop stood with the ungated registers at the partitions'
# mean, 140.3 ps at SS after the shift-mode mean that the enable registers
# pull early, against the port skew limit of 48.5 ps (SO17). The slot and
# capture counts that the enable registers decode join it: at the partitions'
# mean they launched about 400 ps after the enable register of gate 7 took
# the clock, 400 um away, and that path missed setup in shift by 53.1 ps at
# SS (run C18). These shift-side flops share one line, under key 400, to the
# mean of the test controller's other flops' targets; the func flop of the
# phase marker takes a late copy of the slot count of its own (igr_test_ctrl).
set register [$block findInst $shift_marker_register]
if {$register eq "NULL"} {
  error "partition_clock: the phase marker's shift flop $shift_marker_register was not found"
}
set shift_net [[$register findITerm CLK] getNet]
set shift_pins {}
foreach inst [$block getInsts] {
  if {![regexp $shift_side_pattern [$inst getName]]} continue
  set iterm [$inst findITerm CLK]
  if {[$iterm getNet] ne $shift_net} {
    $iterm disconnect
    $iterm connect $shift_net
  }
  lappend shift_pins [get_pins "[$inst getName]/CLK"]
}
if {[llength $shift_pins] != $shift_side_count} {
  error "partition_clock: [llength $shift_pins] shift-side flops of the test controller found, not $shift_side_count"
}
dict set gate_nets 400 $shift_net
dict set gate_numbers 400 -3
dict set gate_names 400 "[llength $shift_pins] shift-side registers of the test controller"
dict set sinks 400 $shift_pins
puts "partition_clock: [llength $shift_pins] shift-side registers of the test controller on one line"

# Hang each partition on its gate through strong buffers, one beside the
# gate, one beside the pin and one every repeater spacing between
set partition_pins {}
foreach {iterm net} $detached {
  set inst [$iterm getInst]
  regexp {([0-9]+)$} [$inst getName] -> port
  set pin_box [$iterm getBBox]
  set gate_net $net
  foreach gate_iterm [$gate_net getITerms] {
    if {[$gate_iterm isOutputSignal]} {
      lassign [[$gate_iterm getInst] getLocation] gate_x gate_y
    }
  }
  set pin_x [$pin_box xMin]
  set pin_y [expr {[$pin_box yMax] + 2 * $dbu}]
  set length [expr {(abs($pin_x - $gate_x) + abs($pin_y - $gate_y)) / double($dbu)}]
  set count [expr {max(2, int(ceil($length / $partition_repeater_spacing)) + 1)}]
  if {[info exists partition_branch_single_um] && $length <= $partition_branch_single_um} {
    set count 1
  }
  set source $gate_net
  for {set i 0} {$i < $count} {incr i} {
    # A single buffer stands beside its gate, which stands above the pin
    set fraction [expr {$count == 1 ? 0.0 : double($i) / ($count - 1)}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $partition_clock_buffer] "clkbuf_partition_${port}_$i"]
    $buffer setLocation [expr {round($gate_x + $fraction * ($pin_x - $gate_x))}] [expr {round($gate_y + $fraction * ($pin_y - $gate_y))}]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block "clk_partition_${port}_$i"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $output
    set source $output
  }
  $iterm connect $source
  dict set partition_pins $port [get_pins "[$inst getName]/clk"]
  puts [format "partition_clock: partition %d clock pin %.0f um from its gate, %d buffers" $port $length $count]
}
detailed_placement
estimate_parasitics -placement

# The cluster's port budgets stand against one mean arrival, so every
# partition pin should see the clock at the same time: delay the earlier
# branches to the latest, adding buffers beside each gate twice over
proc equalize_partition_pins {} {
  global partition_pins block dbu
  set latest 0.0
  dict for {port pin} $partition_pins {
    set latest [expr {max($latest, [balanced_arrival $pin])}]
  }
  dict for {port pin} $partition_pins {
    set missing [expr {$latest - [balanced_arrival $pin]}]
    set count [expr {int(round($missing / $::partition_pin_step))}]
    for {set i 0} {$i < $count} {incr i} {
      # Insert a buffer between the gate and the branch's first buffer
      set first [$block findInst "clkbuf_partition_${port}_0"]
      set gate_net [[$first findITerm A] getNet]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::partition_line_buffer] "clkbuf_partition_${port}_new"]
      incr ::pin_serial
      $buffer setLocation {*}[$first getLocation]
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block "clk_partition_${port}_delay_$::pin_serial"]
      $net setSigType CLOCK
      [$first findITerm A] disconnect
      [$first findITerm A] connect $net
      [$buffer findITerm A] connect $gate_net
      [$buffer findITerm Y] connect $net
      $first rename "clkbuf_partition_${port}_delay_$::pin_serial"
      $buffer rename "clkbuf_partition_${port}_0"
    }
    puts [format "partition_clock: partition %d pin %.1f ps behind the latest, %d delay buffers" $port $missing $count]
  }
  detailed_placement
  estimate_parasitics -placement
}
# Delay each gate's register tree behind a line of buffers so that its
# registers see the clock when the partition's registers do
set line_master [[ord::get_db] findMaster $partition_line_buffer]
proc add_line_buffer {gate} {
  global block line_master lines gate_nets
  set gate_net [dict get $gate_nets $gate]
  set driver ""
  foreach iterm [$gate_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set index [llength [dict get $lines $gate]]
  set buffer [odb::dbInst_create $block $line_master "clkbuf_gate${gate}_line_[incr ::line_serial]"]
  $buffer setLocation {*}[$driver getLocation]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block "clk_gate${gate}_line_$::line_serial"]
  $output setSigType CLOCK
  if {$index == 0} {
    # Move every load but the partition branch behind the line; from a net
    # of the ungated tree, only its registers
    set loads {}
    foreach iterm [$gate_net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match clkbuf_partition_* [$inst getName]]} continue
      if {[dict get $::gate_numbers $gate] < 0 && [lsearch -exact [lmap pin [dict get $::sinks $gate] {get_full_name $pin}] [get_full_name [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]]] < 0} continue
      lappend loads $iterm
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $output
    }
    # This buffer stays the line's last and drives the loads: it stands at
    # their centre, not at the gate's driver. Beside the driver it drove them
    # over the whole distance: on C10 the ungated register scan_phase hung
    # 136 um from its line's last buffer and the enable register of gate 4 sat
    # beside its gate, far from the tree buffer that drives the gate, with
    # clock slews of 100 and 165 ps at TT (SO12)
    if {[llength $loads]} {
      set x 0.0
      set y 0.0
      foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] load_x load_y
        set x [expr {$x + $load_x}]
        set y [expr {$y + $load_y}]
      }
      $buffer setLocation [expr {round($x / [llength $loads])}] [expr {round($y / [llength $loads])}]
    }
  } else {
    set first [lindex [dict get $lines $gate] end]
    [$first findITerm A] disconnect
    [$first findITerm A] connect $output
  }
  [$buffer findITerm A] connect $gate_net
  [$buffer findITerm Y] connect $output
  dict lappend lines $gate $buffer
}
set line_serial 0

# Take out the line buffer next to the gate
proc remove_line_buffer {gate} {
  global lines gate_nets
  set buffer [lindex [dict get $lines $gate] end]
  set output [[$buffer findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $buffer} {
      lappend loads $iterm
    }
  }
  [$buffer findITerm A] disconnect
  [$buffer findITerm Y] disconnect
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect [dict get $gate_nets $gate]
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  dict set lines $gate [lrange [dict get $lines $gate] 0 end-1]
}

# Registers of each gate, and the target arrival for each
if {![info exists partition_balance_offset_ps]} {
  set partition_balance_offset_ps 0.0
}
puts [format "partition_clock: the top's registers %.1f ps from their partitions' on the balance corners' mean" $partition_balance_offset_ps]
dict for {gate gate_net} $gate_nets {
  if {![dict exists $sinks $gate]} {
    dict set sinks $gate [clock_sinks $gate_net]
  }
}
# Target of each gate's registers: its partition pin's arrival plus the
# partition's insertion delay and the settings' offset; gate 8 takes the mean
# of the partitions'.
# Loads move off the gates as the lines grow, so this is measured again
# before every correction.
proc gate_targets {} {
  global partition_pins partition_latency gate_nets gate_numbers partition_balance_offset_ps
  set by_port {}
  set total 0.0
  dict for {port pin} $partition_pins {
    set arrival [expr {[balanced_arrival $pin] + $partition_latency + $partition_balance_offset_ps}]
    dict set by_port $port $arrival
    set total [expr {$total + $arrival}]
  }
  set mean [expr {$total / [dict size $partition_pins]}]
  set result {}
  dict for {gate gate_net} $gate_nets {
    set number [dict get $gate_numbers $gate]
    if {$number == -2} {
      dict set result $gate [expr {([balanced_arrival [dict get $::enable_gate_pins $gate]] + $mean) / 2.0}]
      continue
    }
    if {$number == -3} continue
    dict set result $gate [expr {[dict exists $by_port $number] ? [dict get $by_port $number] : $mean}]
  }
  # The shift marker: the mean of the other ungated flops' targets, each
  # enable register once and each ungated group once a register
  dict for {gate gate_net} $gate_nets {
    if {[dict get $gate_numbers $gate] != -3} continue
    set total 0.0
    set count 0
    dict for {other target} $result {
      set number [dict get $gate_numbers $other]
      if {$number == -2} {
        set total [expr {$total + $target}]
        incr count
      } elseif {$number == -1} {
        set flops [llength [dict get $::sinks $other]]
        set total [expr {$total + $target * $flops}]
        incr count $flops
      }
    }
    if {$count == 0} {
      error "partition_clock: no ungated register to set the shift marker's target by"
    }
    dict set result $gate [expr {$total / $count}]
  }
  return $result
}
# Start each line with one buffer, which takes the registers off the gate
# and leaves it only the partition branch, then line up the partition pins
# and lengthen each line to its target
set steps {}
set lines {}
dict for {gate gate_net} $gate_nets {
  dict set lines $gate {}
}
# The line of each gate that drives a partition starts with two buffers: the
# first at its registers' middle, the second beside the gate, so that every gate drives the same small load (its
# partition's branch buffer and one line buffer beside it) and its
# partition's pin does not depend on where its registers lie. With one
# buffer the gate drove the wire to its registers' middle, gates 0 and 6 ran
# late, and matching the partition pins to theirs put up to five delay
# buffers on every other branch (trial t2: pins about 530 ps at SS)
# A line whose gate drives no partition (gate 8, a copy of a gate, the
# ungated groups, the enable registers and the phase marker) starts with the
# one buffer at its registers' middle: with two, the copy of gate 7 stood
# 48 ps behind its target at its shortest line (trial t3).
proc line_minimum {gate} {
  if {[dict exists $::partition_pins [dict get $::gate_numbers $gate]] && ![string match clone_* [dict get $::gate_names $gate]]} {
    return 2
  }
  return 1
}
set before {}
dict for {gate gate_net} $gate_nets {
  dict set before $gate [lindex [balanced_mean [dict get $sinks $gate]] 0]
  for {set i 0} {$i < [line_minimum $gate]} {incr i} {
    add_line_buffer $gate
  }
}
detailed_placement
estimate_parasitics -placement
set pin_serial 0
equalize_partition_pins
equalize_partition_pins
set targets [gate_targets]
dict for {gate gate_net} $gate_nets {
  set after [lindex [balanced_mean [dict get $sinks $gate]] 0]
  # Two buffers are in the line now. A first buffer beside a weak gate can
  # speed the branch up: take at least the buffer's own delay as the step
  set step [expr {max(($after - [dict get $before $gate]) / double([line_minimum $gate]), $partition_line_step)}]
  set extra [expr {int(round(([dict get $targets $gate] - $after) / $step))}]
  puts [format "partition_clock: gate %d registers at %.1f ps, target %.1f ps, %.1f ps a buffer, %d more" \
    $gate $after [dict get $targets $gate] $step $extra]
  for {set i 0} {$i < $extra} {incr i} {
    add_line_buffer $gate
  }
  dict set steps $gate $step
}
detailed_placement
estimate_parasitics -placement

# Trim each gate's early leaves to its registers' mean. The lines set a
# gate's mean; below the gate the tree builder's subtree and the wire buffers
# that repair put into it leave leaves a level apart: on C12 gate 0's leaves
# spread from 791 to 881 ps at SS and gate 6's from 796 to 911 ps on the
# extracted wires, and 13 port registers on gate 0's earliest leaves ran up to
# 52.3 ps ahead of the core clock's mean against the 48.5 ps limit (SO14). A
# leaf more than half a step early gets line buffers ahead of its own buffer,
# beside it, one for each step it is early; the corrections below then move
# each gate's line by the mean that this raises.
# Arrivals of a set of pins, each the mean of the balance corners, read one
# corner at a time over the whole set. Read leaf by leaf, switching corners
# between small sets, the timer gave means that did not add up to the gate's
# (gate 0: leaves averaging 669.6 ps against 713.0 ps for the same 448
# registers read at once), and the trim put buffers on gate 0's late leaves
# (C13, stopped); read this way each leaf's mean agrees with a fresh session's
# order of the leaves.
proc pin_arrivals {pins} {
  global setup_scene balance_scenes
  set saved $setup_scene
  set table {}
  foreach scene $balance_scenes {
    set setup_scene [list -scene $scene]
    foreach pin $pins {
      set arrival [max_rise_arrival $pin]
      if {$arrival eq ""} continue
      dict set table $pin [expr {([dict exists $table $pin] ? [dict get $table $pin] : 0.0) + $arrival / [llength $balance_scenes]}]
    }
  }
  set setup_scene $saved
  return $table
}
proc table_mean {table pins} {
  set total 0.0
  set count 0
  foreach pin $pins {
    if {![dict exists $table $pin]} continue
    set total [expr {$total + [dict get $table $pin]}]
    incr count
  }
  return [expr {$total / max(1, $count)}]
}
proc flop_pins {pins} {
  set flops {}
  foreach pin $pins {
    if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      lappend flops $pin
    }
  }
  return $flops
}
proc leaf_groups {pins} {
  set groups {}
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    # A partition's clock pin is among a gate's sinks, but its branch is
    # matched apart (equalize_partition_pins): trimmed as an early leaf, each
    # partition pin took 15 buffers and every line 15 more to follow it
    # (C13, stopped)
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver ne ""} {
      dict lappend groups [$driver getName] $pin
    }
  }
  return $groups
}
set trim_serial 0
set trim_report {}
dict for {gate gate_net} $gate_nets {
  if {[dict get $gate_numbers $gate] < 0} continue
  set registers [flop_pins [dict get $sinks $gate]]
  set table [pin_arrivals $registers]
  set gate_mean [table_mean $table $registers]
  set step [dict get $steps $gate]
  set trimmed 0
  set early_before 0
  dict for {leaf pins} [leaf_groups $registers] {
    set leaf_mean [table_mean $table $pins]
    set count [expr {int(round(($gate_mean - $leaf_mean) / $step))}]
    if {$count <= 0} continue
    incr early_before
    set driver [$block findInst $leaf]
    set input [[$driver findITerm A] getNet]
    for {set i 0} {$i < $count} {incr i} {
      set buffer [odb::dbInst_create $block $line_master "clkbuf_trim_[incr trim_serial]"]
      $buffer setLocation {*}[$driver getLocation]
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block "clk_trim_$trim_serial"]
      $net setSigType CLOCK
      [$driver findITerm A] disconnect
      [$driver findITerm A] connect $net
      [$buffer findITerm A] connect $input
      [$buffer findITerm Y] connect $net
      set input $net
      incr trimmed
    }
  }
  dict set trim_report $gate [list $early_before $trimmed]
}
detailed_placement
estimate_parasitics -placement
dict for {gate counts} $trim_report {
  lassign $counts leaves buffers
  set registers [flop_pins [dict get $sinks $gate]]
  set table [pin_arrivals $registers]
  set means [lmap {leaf pins} [leaf_groups $registers] {table_mean $table $pins}]
  puts [format "partition_clock: gate %d trim, %d early leaves, %d buffers; leaves now %.1f to %.1f ps, registers %.1f ps" \
    [dict get $gate_numbers $gate] $leaves $buffers [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] \
    [table_mean $table $registers]]
}

# Repeat the lines' long wires ahead of the corrections, so that these match
# the lines with their repeaters. A gate's copy that placement made stands
# beside its gate, and its line runs from there to its registers: in trial T6
# the copy of gate 7 drove 36 of the top's registers at x 365 to 655 um, its
# line's nets ran up to 570 um, and the tree stage's repair stopped on them,
# since they were kept from it (RSZ-3006).
estimate_parasitics -placement
repair_clock_nets
detailed_placement
estimate_parasitics -placement

# Correct each line three times by its remaining error, the partition pins
# lined up again first: matched once ahead of the lines, on C16b they ended
# 40 ps apart (partition 0's pin 387.2 ps, partition 7's 427.3 ps on the
# balance corners' mean), each gate's registers followed its pin, and the
# func port skew read 62.5 ps at 187 registers with the lanes of port 0 at
# -4.6 ps of setup (SO18)
foreach pass {1 2 3} {
  equalize_partition_pins
  set targets [gate_targets]
  dict for {gate gate_net} $gate_nets {
    set error [expr {[lindex [balanced_mean [dict get $sinks $gate]] 0] - [dict get $targets $gate]}]
    set change [expr {int(round($error / [dict get $steps $gate]))}]
    puts [format "partition_clock: gate %d off by %.1f ps, %d buffers" $gate $error [expr {-$change}]]
    for {set i 0} {$i < $change && [llength [dict get $lines $gate]] > [line_minimum $gate]} {incr i} {
      remove_line_buffer $gate
    }
    for {set i 0} {$i < -$change} {incr i} {
      add_line_buffer $gate
    }
  }
  detailed_placement
  estimate_parasitics -placement
}

# Report each gate's registers against its partition's
set targets [gate_targets]
set report [open $build/reports/cts_partition_clock.txt w]
puts $report [format "partition insertion delay %.1f ps, mean of %s" $partition_latency $partition_balance_corners]
dict for {gate gate_net} $gate_nets {
  set registers [lindex [balanced_mean [dict get $sinks $gate]] 0]
  set number [dict get $gate_numbers $gate]
  set line [format "gate %d (%s): %3d line buffers, registers %7.1f ps, target %7.1f ps" $number [dict get $gate_names $gate] \
    [llength [dict get $lines $gate]] $registers [dict get $targets $gate]]
  if {[dict exists $partition_pins $number]} {
    append line [format ", partition pin %7.1f ps" [balanced_arrival [dict get $partition_pins $number]]]
  }
  foreach scene $balance_scenes {
    set setup_scene [list -scene $scene]
    set corner_registers [lindex [mean_arrival [dict get $sinks $gate]] 0]
    append line [format ", %s %.1f ps" [string toupper $scene] $corner_registers]
    if {[dict exists $partition_pins $number]} {
      set corner_target [expr {[max_rise_arrival [dict get $partition_pins $number]] + [dict get $latency_by_corner [string toupper $scene]]}]
      append line [format " (partition %.1f ps)" $corner_target]
    }
  }
  set setup_scene $saved_scene
  puts $report $line
  puts "partition_clock: $line"
}
close $report
set setup_scene $saved_scene

# Keep every clock net from the repairs that follow
set kept 0
set nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [$block findBTerm [get_full_name $source]]
    if {$port ne "NULL"} {
      lappend nets [$port getNet]
    }
  }
}
# A net with a load farther from its driver than the repair's longest wire is
# left to the tree stage's repair, which would stop on it if it were kept; the
# spine is always kept
set spine_names [expr {[info exists spine_nets] ? [lmap net $spine_nets {$net getName}] : {}}]
set seen {}
set left {}
while {[llength $nets]} {
  set nets [lassign $nets net]
  if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  # Pins by their shapes: a partition's origin lies 330 um from its clock pin
  set far 0.0
  set driver_at {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [$iterm getBBox]
      set driver_at [list [$box xMin] [$box yMin]]
    }
  }
  if {[llength $driver_at]} {
    lassign $driver_at dx dy
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      set far [expr {max($far, (abs([$box xMin] - $dx) + abs([$box yMin] - $dy)) / double($dbu))}]
    }
  }
  if {$far > $clock_keep_span_um && [lsearch -exact $spine_names [$net getName]] < 0} {
    lappend left [format "%s (%.0f um)" [$net getName] $far]
  } else {
    $net setDoNotTouch 1
    incr kept
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || ![regexp {^(BUF|INV|ICG)} [$master getName]]} continue
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal]} {
        lappend nets [$output getNet]
      }
    }
  }
}
puts "partition_clock: $kept clock nets kept from repair, [llength $left] left to it: [join $left {, }]"
