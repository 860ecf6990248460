# Flat timing of the cluster

source flow/kit.tcl
set corner $::env(CORNER)
set mode $::env(MODE)
set reports $::env(FLAT_REPORTS)
set path_count $::env(FLAT_PATHS)
file mkdir $reports
set started [clock seconds]

# Print one figure a line for the runner
proc figure {name args} {
  puts "flat: $name [join $args { }]"
}
figure corner $corner
figure mode $mode

# Copy the sequential views with the clock gates' falling arc made plain.
# Held open (ENA or SE at 1), an ICG's conditional falling arc disables its
# default arc in OpenSTA, which then passes no rising edge and leaves the
# registers behind the gate untimed. Sign-off mends its copy the same way.
set liberty {}
foreach file [kit_liberty $corner] {
  if {![string match *_SEQ_* [file tail $file]]} {
    lappend liberty $file
    continue
  }
  set stream [open $file]
  set text [read $stream]
  close $stream
  set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  set copy $reports/[file tail $file]
  set stream [open $copy w]
  puts -nonewline $stream $text
  close $stream
  figure icg_arcs_mended [file tail $file] $count
  lappend liberty $copy
}

# Read the cells and the typical-only SRAM views
suppress_msg 1212
foreach file $liberty {
  read_liberty $file
}
foreach master $sram_masters {
  read_liberty $kit_libs/$master.lib
}

# Link both netlists, so that the partitions are timed cell by cell and not
# from their Liberty view
read_verilog $::env(NETLIST_PORT)
read_verilog $::env(NETLIST_TOP)
link_design igr_cluster
set partitions [lsort -dictionary [lmap cell [get_cells -filter "ref_name == igr_port" *] {get_full_name $cell}]]
if {![llength $partitions]} {
  error "flat_timing: no instance of igr_port in the top's netlist"
}
foreach partition $partitions {
  if {![get_property [get_cells $partition] is_hierarchical]} {
    error "flat_timing: $partition is linked as a leaf cell"
  }
}
figure partitions [llength $partitions] {*}$partitions
figure instances [llength [get_cells -hierarchical *]]
figure seconds_link [expr {[clock seconds] - $started}]

# Read a SPEF with its own divider. Sign-off writes '|' where a flat
# layout's names hold a slash, and the reader would take that for a module.
proc read_parasitics {file args} {
  set stream [open $file]
  set divider /
  while {[gets $stream line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider] || [string match *D_NET* $line]} {
      break
    }
  }
  close $stream
  sta::set_path_divider $divider
  read_spef {*}$args $file
  sta::set_path_divider /
}

# Tell whether a driver pin has a load
proc loaded {pin} {
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        $edges finish
        return 1
      }
    }
    $edges finish
  }
  return 0
}

# Annotate the top, then every copy of the partition from the one SPEF
if {$::env(SPEF_TOP) eq ""} {
  figure parasitics none
} else {
  read_parasitics $::env(SPEF_TOP)
  foreach partition $partitions {
    read_parasitics $::env(SPEF_PORT) -path $partition
  }
  figure parasitics $::env(SPEF_TOP) $::env(SPEF_PORT)

  # Count unannotated drivers, apart from those that drive nothing
  report_parasitic_annotation -report_unannotated > $reports/annotation.rpt
  set stream [open $reports/annotation.rpt]
  set lines [split [read $stream] \n]
  close $stream
  set unloaded 0
  set missing {}
  foreach line $lines {
    if {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
      figure partially_unannotated_drivers $count
    } elseif {[regexp {^ (\S+)$} $line -> name]} {
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || [loaded $pin]} {
        lappend missing $name
      } else {
        incr unloaded
      }
    }
  }
  figure unannotated_drivers [llength $missing] {*}[lrange $missing 0 9]
  figure unannotated_unloaded_drivers $unloaded
}
figure seconds_read [expr {[clock seconds] - $started}]

# Propagate the clocks of a built tree, as sign-off does
set ::clock_tree_built [expr {$::env(CLOCKS) eq "propagated"}]
figure clocks $::env(CLOCKS)

# Keep each clock's mean arrival for the rest of the constraint read. The
# helper searches every register of the clock, about 35 s a call at this size,
# and the SDC asks for the core clock's ten times with no clock changed in
# between. The wrapper is put on again whenever the SDC sources the helper.
proc keep_arrivals {command code result operation} {
  if {[lindex $command end] ne "/opt/signoff/sdc.tcl"} {
    return
  }
  if {[info commands ::at_mean_arrival_searched] ne ""} {
    rename ::at_mean_arrival_searched {}
  }
  rename ::at_mean_arrival ::at_mean_arrival_searched
  proc ::at_mean_arrival {clock} {
    if {![info exists ::kept_arrivals($clock)]} {
      set ::kept_arrivals($clock) [at_mean_arrival_searched $clock]
    }
    return $::kept_arrivals($clock)
  }
}
trace add execution source leave keep_arrivals

# Read the mode's constraints from the project's root
figure sdc $::env(SDC)
source $::env(SDC)
figure clock_names {*}[lsort [lmap clock [all_clocks] {get_name $clock}]]
figure seconds_sdc [expr {[clock seconds] - $started}]

# Report slack over every endpoint
foreach {side check} {max setup min hold} {
  set worst [worst_slack -$side]
  if {abs($worst) > 1e20} {
    figure ${check}_wns none
  } else {
    figure ${check}_wns [format %.2f $worst]
  }
  figure ${check}_tns [format %.2f [total_negative_slack -$side]]
  figure ${check}_violations [sta::endpoint_violation_count $side]
}
figure seconds_slack [expr {[clock seconds] - $started}]

# Count what check_setup finds: endpoints without a check, registers
# without a clock, loops, inputs and outputs without a delay
set unconstrained 0
set stream [open $reports/check_setup.rpt w]
foreach error [sta::check_timing_cmd 1 1 1 1 1 1 1] {
  set message [lindex $error 0]
  set objects [lrange $error 1 end]
  puts $stream $message
  foreach object $objects {
    puts $stream "  $object"
  }
  if {[string match -nocase *unconstrained* $message]} {
    set unconstrained [llength $objects]
  } else {
    figure check_setup [llength $objects] $message
  }
}
close $stream
figure unconstrained_endpoints $unconstrained

# Report the worst paths of each clock group
set options [list -group_path_count $path_count -endpoint_path_count 1 -unique_paths_to_endpoint \
  -sort_by_slack -fields {slew cap} -digits 2]
report_checks -path_delay max {*}$options > $reports/setup_worst.rpt
report_checks -path_delay min {*}$options > $reports/hold_worst.rpt
figure seconds_worst [expr {[clock seconds] - $started}]

# Report the paths through the partitions' pins last, because each filter
# makes the timer search again: every such path, then those between registers
set edge_pins [get_pins -of_objects [get_cells $partitions]]
figure edge_pins [llength $edge_pins]
report_checks -path_delay min_max -through $edge_pins {*}$options > $reports/boundary.rpt
report_checks -path_delay min_max -from [all_registers] -through $edge_pins -to [all_registers] \
  {*}$options > $reports/registers.rpt
figure seconds [expr {[clock seconds] - $started}]
figure done
