# Scan chain stitching

# Open the globally placed design, unless the placement session already holds it
if {[[ord::get_db] getChip] eq "NULL"} {
  source flow/kit.tcl
  set design $::env(DESIGN)
  set build build/$design
  source flow/$design.cfg.tcl
  set_thread_count $::env(THREADS)
  file mkdir $build/reports
  read_db $build/5_1_global.odb
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / $dbu}]

# Cells that a trace passes through
set buffer_masters {BUFx* HB*x*}
set inverter_masters {INVx* INVxp* CKINVDCx*}
set gate_masters {ICG*}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc net_loads {net} {
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc input_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc term_name {term} {
  if {[string match *dbBTerm* $term]} {
    return [$term getName]
  }
  return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

# Trace a pin back through buffers and inverters to the port or cell that drives it.
# Returns {port|cell|none name inversions}.
proc pin_source {iterm} {
  global buffer_masters inverter_masters
  set inversions 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    if {[string match *dbBTerm* $driver]} {
      return [list port [$driver getName] $inversions]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[matches $master $inverter_masters]} {
      incr inversions
    } elseif {![matches $master $buffer_masters]} {
      return [list cell [$inst getName] $inversions]
    }
    set net [[input_pin $inst] getNet]
  }
  return [list none [term_name $iterm] $inversions]
}

# Name a clock source, marking an inverted one
proc clock_name {source} {
  lassign $source kind name inversions
  if {$inversions % 2} {
    return "$name (inverted)"
  }
  return $name
}

# Trace a clock pin through clock gates to its clock port
proc clock_root {iterm} {
  global gate_masters block
  set source [pin_source $iterm]
  while {[lindex $source 0] eq "cell"} {
    set gate [$block findInst [lindex $source 1]]
    if {![matches [[$gate getMaster] getName] $gate_masters]} {
      break
    }
    set source [pin_source [$gate findITerm CLK]]
  }
  return [lindex $source 1]
}

# Follow a scan input port forward through its port buffers
proc port_head_net {bterm} {
  global buffer_masters
  set net [$bterm getNet]
  while {1} {
    set loads [net_loads $net]
    if {[llength $loads] != 1 || [string match *dbBTerm* [lindex $loads 0]]} {
      return $net
    }
    set inst [[lindex $loads 0] getInst]
    if {![matches [[$inst getMaster] getName] $buffer_masters]} {
      return $net
    }
    set output_net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output_net [$iterm getNet]
      }
    }
    if {$output_net eq "NULL"} {
      return $net
    }
    set net $output_net
  }
}

# Follow a scan output port back through the buffers that feed only it, to the
# pin that the chain's last flop must drive
proc port_tail_term {bterm} {
  global buffer_masters
  set term $bterm
  set net [$bterm getNet]
  while {$net ne "NULL" && [llength [net_loads $net]] == 1} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || [string match *dbBTerm* $driver]} {
      break
    }
    set inst [$driver getInst]
    if {![matches [[$inst getMaster] getName] $buffer_masters]} {
      break
    }
    set term [input_pin $inst]
    set net [$term getNet]
  }
  return $term
}

proc point {object} {
  global dbu
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Order flops as a snake: bins across the long side of their bounding box,
# each bin walked across the short side in alternate directions. Of the four
# ways to run it, take the shortest from the head point to the tail point.
proc snake_order {insts head tail} {
  global row_height
  if {[llength $insts] < 3} {
    return $insts
  }
  set points {}
  foreach inst $insts {
    lappend points [list $inst {*}[point $inst]]
  }
  set xs [lsort -real [lmap p $points {lindex $p 1}]]
  set ys [lsort -real [lmap p $points {lindex $p 2}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {$width >= $height} {
    lassign [list 1 2 [lindex $xs 0] $width $height] long short long_min long_size short_size
  } else {
    lassign [list 2 1 [lindex $ys 0] $height $width] long short long_min long_size short_size
  }

  # The pitch that balances the wire across the bins against the zigzag inside them
  set pitch [expr {max($row_height, sqrt(3.0 * max($short_size, $row_height) * $long_size / [llength $insts]))}]
  set bins [expr {max(1, int(ceil($long_size / $pitch)))}]
  set groups [lrepeat $bins {}]
  foreach p $points {
    set bin [expr {min($bins - 1, int(([lindex $p $long] - $long_min) / $pitch))}]
    lset groups $bin [concat [lindex $groups $bin] [list $p]]
  }

  set best {}
  foreach reverse {0 1} {
    foreach ascending {0 1} {
      set order {}
      foreach group [expr {$reverse ? [lreverse $groups] : $groups}] {
        if {$group eq {}} {
          continue
        }
        set direction [expr {$ascending ? "-increasing" : "-decreasing"}]
        foreach p [lsort -real $direction -index $short $group] {
          lappend order [lindex $p 0]
        }
        set ascending [expr {!$ascending}]
      }
      set here $head
      set length 0.0
      foreach inst $order {
        set length [expr {$length + [distance $here [point $inst]]}]
        set here [point $inst]
      }
      set length [expr {$length + [distance $here $tail]}]
      if {$best eq {} || $length < $best} {
        set best $length
        set chosen $order
      }
    }
  }
  return $chosen
}

# Connect SI of each flop in order from the head net, and the last QN to the tail pin.
# Returns the estimated Manhattan wire length in um.
proc stitch {name head_net head_point insts tail_term} {
  global block port_buffer

  # Release the plain wire from a block pin to its port, which the chain now splits
  foreach plain [list $head_net [$tail_term getNet]] {
    if {$plain ne "NULL" && [$plain isDoNotTouch]} {
      $plain setDoNotTouch 0
      puts "scan_stitch: [$plain getName] no longer dont_touch"
    }
  }

  set net $head_net
  set here $head_point
  set wire 0.0
  foreach inst $insts {
    [$inst findITerm SI] disconnect
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "${name}_[$inst getName]_qn"]
      $output connect $net
    }
    set wire [expr {$wire + [distance $here [point $inst]]}]
    set here [point $inst]
  }

  # Hand the tail pin over from its old source, which is left unused if it was a tie
  set old_net [$tail_term getNet]
  $tail_term disconnect
  if {[string match *dbBTerm* $tail_term]} {
    # Drive a bare output port through a port buffer of its own, placed at the pin
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] "${name}_port_buffer"]
    set core [$block getCoreArea]
    lassign [$tail_term getFirstPinLocation] found x y
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set port_net [odb::dbNet_create $block "${name}_port"]
    $tail_term connect $port_net
    [$buffer findITerm Y] connect $port_net
    [$buffer findITerm A] connect $net

    # Keep the port's name off the net that the block pin still drives
    if {$old_net ne "NULL" && [$old_net getName] eq [$tail_term getName]} {
      $old_net rename "${name}_block_out"
    }
  } else {
    $tail_term connect $net
  }
  if {$old_net ne "NULL" && [llength [net_loads $old_net]] == 0} {
    set driver [net_driver $old_net]
    if {$driver ne "NULL" && [string match *dbITerm* $driver] && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $old_net
    }
  }
  return [expr {$wire + [distance $here [point $tail_term]]}]
}

proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

# Scan ports of this level
set scan_in {}
set scan_out {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    dict set scan_in $index $bterm
  } elseif {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
    dict set scan_out $index $bterm
  }
}
if {[lsort -integer [dict keys $scan_in]] ne [lsort -integer [dict keys $scan_out]]} {
  error "scan_stitch: scan_in and scan_out ports differ"
}
set chain_count [dict size $scan_in]
puts "scan_stitch: $chain_count chains on the ports"

# Find the scan flops, hardened blocks with chains, and the plain flops left
set flops {}
set blocks {}
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    if {[$master findMTerm "scan_in\[0\]"] ne "NULL"} {
      lappend blocks $inst
    }
  } elseif {[$master findMTerm SI] ne "NULL"} {
    lappend flops $inst
  } elseif {[string match DFF* [$master getName]]} {
    incr plain
  }
}
puts "scan_stitch: [llength $flops] scan flops, $plain plain flops, [llength $blocks] blocks with chains"

# Check each scan flop: scan enable from its port, not excluded from scan. SI
# still shares the data net that the swap gave it as a placeholder, unless
# timing-driven placement cloned or restructured the gate that drives D, which
# moves D off that net; such flops are counted. Nothing else drives SI before
# the stitch, which replaces every SI net.
set clock_of {}
set moved 0
foreach inst $flops {
  set name [$inst getName]
  set placeholder [[$inst findITerm SI] getNet]
  if {$placeholder ne "NULL" && [pin_source [$inst findITerm SI]] ne [pin_source [$inst findITerm D]]} {
    incr moved
  }
  if {[matches $name $scan_exclude]} {
    error "scan_stitch: $name is excluded from scan but is a scan flop"
  }
  set enable [pin_source [$inst findITerm SE]]
  if {[lrange $enable 0 1] ne {port scan_en} || [lindex $enable 2] % 2} {
    error "scan_stitch: SE of $name is driven by [lindex $enable 1], not scan_en"
  }
  dict set clock_of $inst [clock_name [pin_source [$inst findITerm CLK]]]
}
puts "scan_stitch: $moved scan inputs found off their flop's data net after placement"

# A scan flop whose D comes straight from a flop of another clock domain is
# a synchronizer first stage, which must stay plain
set root_of {}
foreach inst $flops {
  dict set root_of $inst [clock_root [$inst findITerm CLK]]
}
if {[llength [lsort -unique [dict values $root_of]]] > 1} {
  foreach inst $flops {
    set source [pin_source [$inst findITerm D]]
    if {[lindex $source 0] ne "cell"} {
      continue
    }
    set driver [$block findInst [lindex $source 1]]
    set clock [$driver findITerm CLK]
    if {$clock eq "NULL" || [clock_root $clock] eq [dict get $root_of $inst]} {
      continue
    }
    error "scan_stitch: [$inst getName] on [dict get $root_of $inst] samples [$driver getName] on [clock_root $clock] and must stay plain"
  }
}

# Group the scan flops by clock source
set domains {}
foreach inst $flops {
  dict lappend domains [dict get $clock_of $inst] $inst
}
foreach clock [lsort [dict keys $domains]] {
  puts "scan_stitch: clock $clock: [llength [dict get $domains $clock]] scan flops"
}

# Chain plan: index -> clock, segments, head, tail
set plan {}

if {$blocks eq {}} {
  # Partition: balanced chains over all scan flops, which share one clock
  if {[dict size $domains] != 1} {
    error "scan_stitch: scan flops on [dict size $domains] clocks ([dict keys $domains]) would mix phases"
  }
  set clock [lindex [dict keys $domains] 0]

  # Split the die into vertical stripes of equal flop count, west to east,
  # and give them to the chains in the west-to-east order of their scan_in pins
  set by_x {}
  foreach inst $flops {
    lappend by_x [list $inst [lindex [point $inst] 0]]
  }
  set by_x [lmap p [lsort -real -index 1 $by_x] {lindex $p 0}]
  set pins {}
  dict for {index bterm} $scan_in {
    lappend pins [list $index [lindex [point $bterm] 0]]
  }
  set chains_west_to_east [lmap p [lsort -real -index 1 $pins] {lindex $p 0}]

  set count [llength $flops]
  set first 0
  foreach index $chains_west_to_east stripe [lsort -integer [dict keys $scan_in]] {
    set size [expr {$count / $chain_count + ($stripe < $count % $chain_count)}]
    set members [lrange $by_x $first [expr {$first + $size - 1}]]
    incr first $size

    # Go down the stripe's western half and come back up its eastern half,
    # so both ends of the chain stay near the north pins
    set half [expr {($size + 1) / 2}]
    set head_point [point [dict get $scan_in $index]]
    set tail_point [point [dict get $scan_out $index]]
    set south [lindex [lsort -real [lmap inst $members {lindex [point $inst] 1}]] 0]
    set down [snake_order [lrange $members 0 [expr {$half - 1}]] $head_point [list [lindex $head_point 0] $south]]
    set up [snake_order [lrange $members $half end] [point [lindex $down end]] $tail_point]
    dict set plan $index [dict create clock $clock flops [concat $down $up] block {} \
      head_net [port_head_net [dict get $scan_in $index]] head_point $head_point \
      tail [port_tail_term [dict get $scan_out $index]]]
  }
} else {
  # Cluster: each block's chains run from port to port, and chain 0 of each
  # block continues through the top's flops on the block's own clock gate
  set used {}
  foreach inst $blocks {
    set name [$inst getName]
    set block_clock [clock_name [pin_source [$inst findITerm clk]]]
    set base ""
    foreach mterm [[$inst getMaster] getMTerms] {
      if {![regexp {^scan_in\[(\d+)\]$} [$mterm getName] -> chain]} {
        continue
      }
      set source [pin_source [$inst findITerm "scan_in\[$chain\]"]]
      if {[lindex $source 0] ne "port" || ![regexp {^scan_in\[(\d+)\]$} [lindex $source 1] -> index]} {
        error "scan_stitch: $name/scan_in\[$chain\] is driven by [lindex $source 1], not a scan_in port"
      }
      set output [$inst findITerm "scan_out\[$chain\]"]
      set sink [port_tail_term [dict get $scan_out $index]]
      if {[$sink getNet] ne [$output getNet]} {
        error "scan_stitch: scan_out\[$index\] is not fed from $name/scan_out\[$chain\]"
      }
      lappend used $index
      if {$chain == 0} {
        set base $index
        set extension {}
        if {[dict exists $domains $block_clock]} {
          set extension [dict get $domains $block_clock]
          set domains [dict remove $domains $block_clock]
        }
        set head_point [point $output]
        set tail_point [point [dict get $scan_out $index]]
        dict set plan $index [dict create clock $block_clock flops [snake_order $extension $head_point $tail_point] \
          block [list $name $chain] head_net [$output getNet] head_point $head_point tail $sink]
      } else {
        dict set plan $index [dict create clock $block_clock flops {} block [list $name $chain] tail {}]
      }
    }
    puts "scan_stitch: $name on $block_clock, chains from scan_in\[$base\]"
  }

  # The top's own flops: gated core-domain groups first, then groups clocked
  # straight from a port. The gates' own clock port runs only the test controller.
  set core_port [clock_root [[lindex $blocks 0] findITerm clk]]
  set gated {}
  set ungated {}
  foreach clock [lsort [dict keys $domains]] {
    if {$clock eq $core_port} {
      error "scan_stitch: [llength [dict get $domains $clock]] scan flops on the ungated $clock, which must stay plain"
    } elseif {[$block findInst $clock] ne "NULL"} {
      lappend gated $clock
    } else {
      lappend ungated $clock
    }
  }
  set free {}
  foreach index [lsort -integer [dict keys $scan_in]] {
    if {$index ni $used} {
      lappend free $index
    }
  }
  if {[llength $gated] + [llength $ungated] > [llength $free]} {
    error "scan_stitch: [llength $free] free chains for clocks [concat $gated $ungated]"
  }
  foreach clock [concat $gated $ungated] index $free {
    if {$clock eq ""} {
      puts "scan_stitch: chain $index has no flops"
      continue
    }
    set head_point [point [dict get $scan_in $index]]
    set tail_point [point [dict get $scan_out $index]]
    dict set plan $index [dict create clock $clock flops [snake_order [dict get $domains $clock] $head_point $tail_point] \
      block {} head_net [port_head_net [dict get $scan_in $index]] head_point $head_point \
      tail [port_tail_term [dict get $scan_out $index]]]
  }
}

# Check that no chain mixes clocks before any pin is touched
dict for {index chain} $plan {
  set clocks [lsort -unique [concat [list [dict get $chain clock]] [lmap inst [dict get $chain flops] {dict get $clock_of $inst}]]]
  if {[llength $clocks] != 1} {
    error "scan_stitch: chain $index mixes clocks $clocks"
  }
}

# Chain lengths of the blocks, from their own chain reports
proc block_lengths {master} {
  set lengths {}
  set path build/$master/reports/scan_chains.json
  if {![file exists $path]} {
    puts "scan_stitch: no chain report $path, block lengths left out"
    return $lengths
  }
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {[regexp {"chain": (\d+), .*?"length": (\d+)} $line -> chain length]} {
      dict set lengths $chain $length
    }
  }
  close $file
  return $lengths
}

# Stitch and report
set out [open $build/reports/scan_chains.json w]
puts $out "\{\"design\": [json_string $design], \"chains\": \["
set separator ""
set lengths_of {}
foreach index [lsort -integer [dict keys $plan]] {
  set chain [dict get $plan $index]
  set flops_in_chain [dict get $chain flops]
  set wire 0.0
  if {[dict get $chain tail] ne {}} {
    set wire [stitch scan_chain$index [dict get $chain head_net] [dict get $chain head_point] $flops_in_chain [dict get $chain tail]]
  }

  set segments {}
  set length [llength $flops_in_chain]
  set described "[llength $flops_in_chain] flops"
  if {[dict get $chain block] ne {}} {
    lassign [dict get $chain block] instance block_chain
    set master [[[$block findInst $instance] getMaster] getName]
    if {![dict exists $lengths_of $master]} {
      dict set lengths_of $master [block_lengths $master]
    }
    set block_length null
    if {[dict exists $lengths_of $master $block_chain]} {
      set block_length [dict get $lengths_of $master $block_chain]
      incr length $block_length
    } else {
      set length null
    }
    lappend segments "\{\"block\": [json_string $instance], \"master\": [json_string $master], \"block_chain\": $block_chain, \"length\": $block_length\}"
    set described "$instance chain $block_chain ($block_length) + $described"
  }
  if {$flops_in_chain ne {}} {
    lappend segments "\{\"flops\": \[[join [lmap inst $flops_in_chain {json_string [$inst getName]}] {, }]\]\}"
  }
  puts $out "$separator\{\"chain\": $index, \"scan_in\": [json_string scan_in\[$index\]], \"scan_out\": [json_string scan_out\[$index\]], \"clock\": [json_string [dict get $chain clock]], \"length\": $length, \"wire_um\": [format %.1f $wire], \"segments\": \[[join $segments {, }]\]\}"
  set separator ","
  puts [format "scan_stitch: chain %d: length %s, %s, clock %s, %.0f um" $index $length $described [dict get $chain clock] $wire]
}
puts $out "\]\}"
close $out

write_db $build/5_1_stitch.odb
