# Static IR drop in scan shift

source flow/load.tcl
set work $::env(IR_WORK)
file mkdir $work

# Read the level's database
set odb $build/6_final.odb
if {[info exists ::env(ODB)] && $::env(ODB) ne ""} {
  set odb $::env(ODB)
}
read_db $odb
puts "shift_ir: database $odb"

# Read the shift-mode constraints
read_sdc flow/sdc/$design.shift.sdc

# Read extracted parasitics, or estimate them from placement where SPEF is empty
source $kit_dir/setRC.tcl
set spef [expr {[file exists $build/6_final.spef] ? "$build/6_final.spef" : ""}]
if {[info exists ::env(SPEF)]} {
  set spef $::env(SPEF)
}
if {$spef ne ""} {
  read_spef $spef
  puts "shift_ir: parasitics $spef"
} else {
  estimate_parasitics -placement
  puts "shift_ir: parasitics estimated from placement"
}

# Give M8 and M9 the extraction rules' resistance, which the platform leaves
# at zero, so that the grid solver accepts the mesh
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Annotate the shift simulation's activity
read_vcd -scope $::env(VCD_SCOPE) $::env(VCD)
puts "shift_ir: activity $::env(VCD) scope $::env(VCD_SCOPE)"
report_activity_annotation > $work/activity.rpt
report_activity_annotation -report_unannotated > $work/unannotated.rpt

# Report power in shift
report_power -digits 5 > $work/power.rpt

# Add the power counted for each macro instance to its Liberty figure. The
# solver adds a set power to the instance's Liberty power in its currents, but
# its own total counts the set power alone.
set added 0.0
foreach {master milliwatts} $::env(MACRO_MW) {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      set_pdnsim_inst_power -inst [$inst getName] -power [expr {$milliwatts * 1e-3}]
      incr count
    }
  }
  set added [expr {$added + $count * $milliwatts}]
  puts [format "shift_ir: macro %s %d instances, %.3f mW each added" $master $count $milliwatts]
}
puts [format "shift_ir: macro power added %.3f mW" $added]

# Take the corner's supply for the sources and the drop in percent
set supply [[sta::default_operating_conditions] voltage]
puts [format "shift_ir: supply %.3f V" $supply]

# Make the supply pin layer of each hardened block nearly ideal. The solver
# draws a block's whole current from the middle of every pin shape, which on
# the partition's 0.288 um M6 pins doubled the top's drop, while the real grid
# feeds each pin at every M7 strap. The block's own analysis holds those pins
# at the supply, so the two levels' drops still add up.
if {[info exists ::env(IDEAL_PIN_MASTERS)]} {
  foreach master $::env(IDEAL_PIN_MASTERS) {
    set layers {}
    foreach mpin [[[[ord::get_db] findMaster $master] findMTerm VDD] getMPins] {
      foreach shape [$mpin getGeometry] {
        lappend layers [[$shape getTechLayer] getName]
      }
    }
    foreach layer [lsort -unique $layers] {
      set_layer_rc -layer $layer -resistance 1e-9
      puts "shift_ir: $master supply pins on $layer taken as ideal"
    }
  }
}

source flow/bump_points.tcl

# List a net's feed points: the bump record's, each of which must lie on the
# net's own top straps, or those of the bump sites worked out afresh on this
# database's grid
proc feed_points {net} {
  set points {}
  if {$::env(SOURCES) eq "record"} {
    set record [open $::env(BUMPS)]
    set text [read $record]
    close $record
    if {![regexp -line "^sources\\.$net = (.*)\$" $text -> listed]} {
      error "shift_ir: no sources for $net in $::env(BUMPS)"
    }
    foreach {-> layer x y} [regexp -all -inline {\["(\w+)", ([-\d.]+), ([-\d.]+)\]} $listed] {
      set on_strap 0
      foreach box [strap_boxes $net $layer] {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          set on_strap 1
          break
        }
      }
      if {!$on_strap} {
        error "shift_ir: bump point $x $y of $net in $::env(BUMPS) is on no $net $layer strap"
      }
      lappend points $x $y
    }
    return $points
  }
  global supply_pin_layer bump_pitch bump_pad
  return [bump_feed_points $net $supply_pin_layer $bump_pitch $bump_pad]
}

# Feed each net at its bumps, each point a square of SOURCE_SIZE um on the top
# straps, or else at its block pins
set size [expr {[info exists ::env(SOURCE_SIZE)] ? $::env(SOURCE_SIZE) : 1.6}]
foreach {net volts} [list VDD $supply VSS 0.0] {
  set sources {}
  if {[info exists ::env(SOURCES)] && $::env(SOURCES) ne "pins"} {
    set vsrc $work/$net.vsrc
    set file [open $vsrc w]
    set count 0
    foreach {x y} [feed_points $net] {
      puts $file [format "%.3f,%.3f,%s,%s" $x $y $size $volts]
      incr count
    }
    close $file
    puts "shift_ir: $net fed at $count points from the $::env(SOURCES), $vsrc"
    set sources [list -vsrc $vsrc]
  } else {
    puts "shift_ir: $net fed at its block pins"
  }
  analyze_power_grid -net $net {*}$sources -error_file $work/$net.errors -voltage_file $work/$net.voltage.csv
}
