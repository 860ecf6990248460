# One hand-off constraint file, read on its own

# Read the corner's Liberty and the level's netlist, and no project script
foreach name {CORNER NETLIST TOP SDC} {
  if {![info exists ::env($name)]} {
    error "check_sdc: $name is not set"
  }
}
source [file join [file dirname [file normalize [info script]]] kit.tcl]
foreach file [kit_liberty [string toupper $::env(CORNER)]] {
  read_liberty $file
}
foreach master $sram_masters {
  read_liberty $kit_libs/$master.lib
}
if {[info exists ::env(VIEWS)]} {
  foreach file $::env(VIEWS) {
    read_liberty $file
  }
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)

# Read the file; the caller fails on any warning or error from here on
puts "check_sdc: reading $::env(SDC)"
read_sdc $::env(SDC)
puts "check_sdc: read"

# Stop on a file without clocks, or with endpoints or ports left untimed
if {![llength [all_clocks]]} {
  error "check_sdc: $::env(SDC) defines no clock"
}
check_setup -verbose
puts "check_sdc: [llength [all_clocks]] clocks: [lsort [lmap clock [all_clocks] {get_name $clock}]]"
