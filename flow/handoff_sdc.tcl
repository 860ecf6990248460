# Hand-off constraints of one mode at one corner

# Read the final database with this corner alone, as sign-off times it
foreach name {MODE CORNER SDC_OUT} {
  if {![info exists ::env($name)]} {
    error "handoff_sdc: $name is not set"
  }
}
set ::env(CORNERS) [string toupper $::env(CORNER)]
source flow/corners.tcl
set scene [lindex $scenes 0]
read_db $build/6_final.odb
set ::clock_tree_built 1
source $kit_dir/setRC.tcl

# Read the wires, then the mode's constraints, then the wires once more, so
# that each budget is resolved on the extracted clock of this corner
read_spef -corner $scene $build/6_final.spef
read_sdc flow/sdc/$design.$::env(MODE).sdc
read_spef -corner $scene $build/6_final.spef

# Write the constraints as the timer holds them: every budget against a
# register of the level's own clock tree or as a number, with no script
write_sdc -no_timestamp -digits 3 $::env(SDC_OUT)
puts "handoff_sdc: wrote $::env(SDC_OUT), $design $::env(MODE) at $::env(CORNERS)"
