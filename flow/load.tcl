# OpenROAD session setup

source flow/kit.tcl
set design $::env(DESIGN)
set build build/$design
source flow/$design.cfg.tcl
set_thread_count $::env(THREADS)
file mkdir $build/reports

# Read the slow corner, where setup is judged, unless a view of another corner is written
set corner SS
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
source $kit_dir/liberty_suppressions.tcl
foreach file [kit_liberty $corner] {
  read_liberty $file
}
foreach master $sram_masters {
  read_liberty $kit_libs/$master.lib
}
foreach file $extra_liberty {
  read_liberty $file
}
