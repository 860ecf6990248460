# Netlist for the shift simulation

read_db $::env(SCAN_ODB)
set block [ord::get_db_block]

# Break a chain on purpose by moving one pin onto the net of another
if {[info exists ::env(SCAN_BREAK_PIN)]} {
  set pins {}
  foreach spec [list $::env(SCAN_BREAK_PIN) $::env(SCAN_BREAK_SOURCE)] {
    set slash [string last / $spec]
    set inst [$block findInst [string range $spec 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "write_netlist: no instance in $spec"
    }
    set pin [$inst findITerm [string range $spec [expr {$slash + 1}] end]]
    if {$pin eq "NULL"} {
      error "write_netlist: no pin $spec"
    }
    lappend pins $pin
  }
  lassign $pins pin source
  set net [$source getNet]
  foreach plain [list $net [$pin getNet]] {
    $plain setDoNotTouch 0
  }
  $pin disconnect
  $pin connect $net
  puts "write_netlist: $::env(SCAN_BREAK_PIN) moved onto [$net getName]"
}

write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(SCAN_NETLIST)
puts "write_netlist: wrote $::env(SCAN_NETLIST)"
