# Constraint and placement check of one mode

source flow/load.tcl
read_db $build/5_place.odb
set mode $::env(SDC_MODE)

# Make every query in the constraints fail when it matches nothing
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command ::checked_$command
  proc $command {args} [format {
    set found [::checked_%1$s {*}$args]
    if {![llength $found]} {
      error "check: %1$s $args matches nothing"
    }
    return $found
  } $command]
}
read_sdc flow/sdc/$design.$mode.sdc
puts "check: $mode constraints read, every query matched"

# Stop on endpoints, inputs or outputs left untimed
check_setup -verbose > $build/reports/check_setup_$mode.rpt
if {[file size $build/reports/check_setup_$mode.rpt] > 0} {
  error "check: $mode leaves parts untimed, see $build/reports/check_setup_$mode.rpt"
}
puts "check: $mode times every endpoint"

# Stop on an illegal cell or macro, or a supply that does not reach the grid,
# once, with the flow's own mode
if {$mode eq "flow"} {
  check_placement -verbose
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
  puts "check: placement legal, supplies connected"
}
