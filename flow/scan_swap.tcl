# Scan flop swap

source flow/load.tcl
read_db $build/3_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]

# Scan enable reaches every scan flop
set scan_enable [[$block findBTerm scan_en] getNet]

# Flops clocked straight from these ports stay plain as well
set plain_clocks {}
foreach port $scan_exclude_clocks {
  lappend plain_clocks [[$block findBTerm $port] getNet]
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour]} continue

  # Keep synchronizer first stages and other excluded flops plain
  set excluded [expr {[[$inst findITerm CLK] getNet] in $plain_clocks}]
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    lappend kept $name
    continue
  }

  # Put the scan twin of the same drive and flavour in its place, under the same name
  set twin [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] "${name}_scan"]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$twin findITerm $pin] connect $net
    }
  }
  [$twin findITerm SE] connect $scan_enable

  # Until the chains are stitched by location after placement, the scan input
  # shares the data net, which keeps it timed and loads that net as a chain will
  set data [[$inst findITerm D] getNet]
  if {$data ne "NULL"} {
    [$twin findITerm SI] connect $data
  }
  odb::dbInst_destroy $inst
  $twin rename $name
  incr swapped
}
puts "scan_swap: $swapped flops swapped for scan flops, [llength $kept] kept plain"
foreach name $kept {
  puts "scan_swap: plain $name"
}

# Connect the new flops' supply pins
global_connect

# Count what is left
set plain 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    incr plain
  }
}
if {$plain != [llength $kept]} {
  error "scan_swap: $plain plain flops left, [llength $kept] expected"
}
write_db $build/4_scan.odb
