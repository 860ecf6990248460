# Keep each gated clock's registers over their partition (sourced by
# flow/place.tcl after global placement, where a level sets
# place_gated_groups)
#
# At the cluster each port's clock gate drives its partition's clock pin and
# the port's retiming group in the north strip. Global placement pulls the
# registers of a group that talk to the top's register slave, whose AHB pins
# stand over the middle channel, toward the middle: on C20 port 7's
# read-data registers (cfg_rdata[224] to [255]) lay at x 365 to 655 um while
# gate 7 stands over its partition at x 978 um, and sign-off SO23 read a
# clock slew of 116.3 ps at TT at 19 of them and 81.7 ps of port skew at
# u_retime6.regs_cfg_valid. The long wire belongs on the data side, where
# repair buffers it within the cycle, not on the gated clock net.
#
# Each register that the gate's net clocks, and the cell that drives its
# data input where that cell drives nothing else, moves in x into the span
# of its partition widened by half a channel on each side; y is kept. The
# moved cells are legalized with the rest by detailed placement.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set half_channel [expr {round($channel / 2.0 * $dbu)}]

# The cell that drives a net, or ""
proc group_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Move a cell's x into [low, high] for its width; returns 1 if it moved
proc group_clamp {inst low high} {
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  set target [expr {min(max($x, $low), $high - $width)}]
  if {$target == $x} {
    return 0
  }
  $inst setLocation $target $y
  return 1
}

set group_moved 0
set group_ports 0
foreach partition [$block getInsts] {
  if {![[$partition getMaster] isBlock]} continue
  set clock_iterm [$partition findITerm clk]
  if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} continue
  set net [$clock_iterm getNet]
  set gate [group_driver $net]
  if {$gate eq ""} {
    error "place_groups: the clock pin of [$partition getName] has no driver"
  }
  incr group_ports
  set box [$partition getBBox]
  set low [expr {[$box xMin] - $half_channel}]
  set high [expr {[$box xMax] + $half_channel}]
  set registers 0
  set moved 0
  set far 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $gate || $inst eq $partition || ![$iterm isInputSignal]} continue
    if {[[$inst getMaster] isBlock]} continue
    incr registers
    lassign [$inst getLocation] x y
    set far [expr {max($far, $x < $low ? $low - $x : ($x > $high ? $x - $high : 0))}]
    incr moved [group_clamp $inst $low $high]
    # The register's data input driver, where it drives this register alone
    set data [$inst findITerm D]
    if {$data eq "NULL" || [$data getNet] eq "NULL"} continue
    set data_net [$data getNet]
    set driver [group_driver $data_net]
    if {$driver eq "" || [[$driver getMaster] isBlock]} continue
    if {[llength [$data_net getITerms]] != 2 || [llength [$data_net getBTerms]] != 0} continue
    incr moved [group_clamp $driver $low $high]
  }
  puts [format "place_groups: %s on gate %s: %d registers, %d cells moved, the farthest %.1f um outside x %.1f to %.1f um" \
    [$partition getName] [$gate getName] $registers $moved [expr {$far / double($dbu)}] \
    [expr {$low / double($dbu)}] [expr {$high / double($dbu)}]]
  incr group_moved $moved
}
if {$group_ports == 0} {
  error "place_groups: no partition with a clock pin found"
}
puts "place_groups: $group_moved cells moved into the spans of $group_ports partitions"
