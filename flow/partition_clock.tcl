# Partition clock branches and the top's delay lines

source flow/clock_arrival.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The partition's own insertion delay, from its final run
set latency_file [open $partition_latency_report]
set partition_latency [string trim [read $latency_file]]
close $latency_file
puts [format "partition_clock: partition insertion delay %.1f ps" $partition_latency]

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

# Each gate's output net, by gate number
set gate_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {[regexp {gen_gate\[([0-9]+)\]} [$inst getName] -> gate]} {
    dict set gate_nets $gate [[$inst findITerm GCLK] getNet]
  }
}

# Hang each partition on a strong buffer beside its clock pin, fed straight
# from its gate
set partition_pins {}
foreach {iterm net} $detached {
  set inst [$iterm getInst]
  regexp {([0-9]+)$} [$inst getName] -> port
  set pin_box [$iterm getBBox]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $partition_clock_buffer] "clkbuf_partition_$port"]
  $buffer setLocation [$pin_box xMin] [expr {[$pin_box yMax] + 2 * $dbu}]
  $buffer setPlacementStatus PLACED
  set branch [odb::dbNet_create $block "clk_partition_$port"]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch
  $iterm connect $branch
  dict set partition_pins $port [get_pins "[$inst getName]/clk"]
}
detailed_placement
estimate_parasitics -placement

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
  set buffer [odb::dbInst_create $block $line_master "clkbuf_gate${gate}_line_$index"]
  $buffer setLocation {*}[$driver getLocation]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block "clk_gate${gate}_line_$index"]
  $output setSigType CLOCK
  if {$index == 0} {
    # Move every load but the partition branch behind the line
    set loads {}
    foreach iterm [$gate_net getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {[string match clkbuf_partition_* [[$iterm getInst] getName]]} continue
      lappend loads $iterm
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $output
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

# Registers of each gate, and the target arrival for each
set targets {}
set sinks {}
dict for {gate gate_net} $gate_nets {
  dict set sinks $gate [clock_sinks $gate_net]
}
set total 0.0
dict for {port pin} $partition_pins {
  set arrival [expr {[max_rise_arrival $pin] + $partition_latency}]
  dict set targets $port $arrival
  set total [expr {$total + $arrival}]
}
set mean_target [expr {$total / [dict size $partition_pins]}]
dict for {gate gate_net} $gate_nets {
  if {![dict exists $targets $gate]} {
    dict set targets $gate $mean_target
  }
}

# Lengthen each line to its target, measuring one buffer's delay first
set lines {}
dict for {gate gate_net} $gate_nets {
  dict set lines $gate {}
}
set before {}
dict for {gate gate_net} $gate_nets {
  dict set before $gate [lindex [mean_arrival [dict get $sinks $gate]] 0]
  add_line_buffer $gate
}
detailed_placement
estimate_parasitics -placement
dict for {gate gate_net} $gate_nets {
  set after [lindex [mean_arrival [dict get $sinks $gate]] 0]
  set step [expr {max($after - [dict get $before $gate], 5.0)}]
  set extra [expr {int(round(([dict get $targets $gate] - $after) / $step))}]
  puts [format "partition_clock: gate %d registers at %.1f ps, target %.1f ps, %.1f ps a buffer, %d more" \
    $gate $after [dict get $targets $gate] $step $extra]
  for {set i 0} {$i < $extra} {incr i} {
    add_line_buffer $gate
  }
}
detailed_placement
estimate_parasitics -placement

# Report each gate's registers against its partition's
set report [open $build/reports/cts_partition_clock.txt w]
puts $report [format "partition insertion delay %.1f ps at the slow corner" $partition_latency]
dict for {gate gate_net} $gate_nets {
  set registers [lindex [mean_arrival [dict get $sinks $gate]] 0]
  set line [format "gate %d: %3d line buffers, registers %7.1f ps, target %7.1f ps" $gate \
    [llength [dict get $lines $gate]] $registers [dict get $targets $gate]]
  if {[dict exists $partition_pins $gate]} {
    append line [format ", partition pin %7.1f ps" [max_rise_arrival [dict get $partition_pins $gate]]]
  }
  puts $report $line
  puts "partition_clock: $line"
}
close $report
