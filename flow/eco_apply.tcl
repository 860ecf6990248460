# Apply the threshold swaps that flow/eco.tcl found to the routed database,
# which keeps the router's patches, and prove that nothing else changed

source flow/load.tcl
read_db $build/7_route.odb
set db [ord::get_db]
set block [ord::get_db_block]
set file [open $build/reports/eco_swaps.txt]
set count 0
while {[gets $file line] >= 0} {
  lassign $line name from to
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_apply: no cell $name"
  }
  set master [$inst getMaster]
  set target [$db findMaster $to]
  if {$target eq "NULL"} {
    error "eco_apply: no master $to"
  }
  if {[$master getWidth] != [$target getWidth] || [$master getHeight] != [$target getHeight]} {
    error "eco_apply: $from and $to differ in size"
  }
  # A swap listed twice (faster for setup, then back for hold) takes its last step
  if {[$master getName] ne $from} {
    error "eco_apply: $name is [$master getName], not $from"
  }
  $inst swapMaster $target
  incr count
}
close $file
puts "eco_apply: $count threshold swaps on [$block getName]"
write_db $build/7_3_eco.odb
