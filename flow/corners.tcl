# OpenROAD session setup for the back end, slow and fast corners together

source flow/kit.tcl
set design $::env(DESIGN)
set build build/$design
source flow/$design.cfg.tcl
source flow/$design.backend.tcl
set_thread_count $::env(THREADS)
file mkdir $build/reports
source $kit_dir/liberty_suppressions.tcl

# Corners: setup is judged at the first, hold at the second
set corners {SS FF}
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
}
set scenes [string tolower $corners]
set setup_scene [list -scene [lindex $scenes 0]]
set setup_scenes [list -scenes [lindex $scenes 0]]
set hold_scenes [list -scenes [lindex $scenes end]]

# The SRAM views are typical only. The second corner reads a copy under a
# library name of its own, since the reader skips a library it already has.
proc sram_liberty {master corner_name} {
  global kit_libs corners
  if {$corner_name eq [lindex $corners 0]} {
    return $kit_libs/$master.lib
  }
  file mkdir build/kit
  set copy build/kit/${master}_[string tolower $corner_name].lib
  set source [open $kit_libs/$master.lib]
  set text [read $source]
  close $source
  regsub {library\s*\(\s*([A-Za-z0-9_]+)\s*\)} $text "library(\\1_[string tolower $corner_name])" text
  set target [open $copy w]
  puts -nonewline $target $text
  close $target
  return $copy
}

define_corners {*}$scenes
foreach corner_name $corners {
  set scene [string tolower $corner_name]
  foreach file [kit_liberty $corner_name] {
    read_liberty -corner $scene $file
  }
  foreach master $sram_masters {
    read_liberty -corner $scene [sram_liberty $master $corner_name]
  }
  foreach file [dict get $view_liberty $corner_name] {
    read_liberty -corner $scene $file
  }
}
