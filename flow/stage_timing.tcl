# Timing of one database in one mode at one corner, in a session of its own,
# as sign-off times it: the committed constraints of that mode read with the
# clock tree built, only that corner's libraries loaded (the budgets' mean
# clock arrival is then that corner's), and the wires from a SPEF extracted
# with the kit's rules.
#
# With both corners in one session the budgets' reference register is chosen
# on another arrival than sign-off's: on C15 the hold ECO took a register
# 12.7 ps after the mean at FF, and the lanes it read at +9.6 ps of hold read
# -2.0 ps at sign-off (SO17).
#
# Environment:
#   DESIGN, THREADS      level and threads
#   STAGE_DB             database to time
#   SPEF                 its extracted wires
#   MODE                 func, capture or shift
#   CORNER               SS, TT or FF (one)
#   STAGE                the stage's name for the table
#   STAGE_TABLE          CSV to append one line to: stage, mode, corner,
#                        worst setup and hold slack in ps, endpoints
#   HOLD_LIST            optional: write every endpoint under HOLD_MARGIN ps
#                        of hold here, one "pin slack is_port" line each
#   SETUP_PINS, SETUP_LIST
#                        optional: the worst setup slack into each pin named
#                        in SETUP_PINS, written to SETUP_LIST

foreach name {STAGE_DB SPEF MODE CORNER STAGE STAGE_TABLE} {
  if {![info exists ::env($name)]} {
    error "stage_timing: $name is not set"
  }
}
set ::env(CORNERS) $::env(CORNER)
source flow/corners.tcl
if {[llength $scenes] != 1} {
  error "stage_timing: one corner a session, not $scenes"
}
set scene [lindex $scenes 0]

read_db $::env(STAGE_DB)
set ::clock_tree_built 1
source $kit_dir/setRC.tcl
# Sign-off reads the extracted wires first and the constraints after them, so
# that the budgets' reference register (at_mean_arrival) is chosen on the
# extracted clock; read before the wires, it was chosen on unloaded ones
# (C18 in shift at SS: gate 8's enable register, 108 ps from the mean, against
# the phase marker's shift flop with the wires). The wires are read once more
# after the constraints, since a load set after them is timed wrongly until
# they are read again.
read_spef -corner $scene $::env(SPEF)
set sdc_mode $::env(MODE)
read_sdc flow/sdc/$design.sdc
read_spef -corner $scene $::env(SPEF)

# Worst slack of a kind over every endpoint, in ps, and the number of
# endpoints under zero
proc worst {kind} {
  global scene
  set paths [find_timing_paths -path_delay $kind -scenes $scene -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
  set count [llength $paths]
  set worst_paths [find_timing_paths -path_delay $kind -scenes $scene -group_path_count 1 -endpoint_path_count 1]
  if {![llength $worst_paths]} {
    error "stage_timing: no $kind path at $scene"
  }
  set slack 1e9
  foreach path $worst_paths {
    set slack [expr {min($slack, [get_property $path slack])}]
  }
  return [list $slack $count]
}
lassign [worst max] setup setup_count
lassign [worst min] hold hold_count
set line [format "%s,%s,%s,%.2f,%d,%.2f,%d" $::env(STAGE) $::env(MODE) $::env(CORNER) $setup $setup_count $hold $hold_count]
set table [open $::env(STAGE_TABLE) a]
puts $table $line
close $table
puts "stage_timing: $line"

# Endpoints under the hold margin
if {[info exists ::env(HOLD_LIST)]} {
  set list [open $::env(HOLD_LIST) w]
  set count 0
  foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max $::env(HOLD_MARGIN) \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set pin [$path pin]
    puts $list [format "%s %.3f %d" [get_full_name $pin] [get_property $path slack] [$pin is_top_level_port]]
    incr count
  }
  close $list
  puts "stage_timing: $count endpoints under $::env(HOLD_MARGIN) ps of hold written to $::env(HOLD_LIST)"
}

# Setup into named pins
if {[info exists ::env(SETUP_PINS)]} {
  set source [open $::env(SETUP_PINS)]
  set names [split [string trim [read $source]] "\n"]
  close $source
  set list [open $::env(SETUP_LIST) w]
  foreach name $names {
    if {$name eq ""} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      error "stage_timing: pin $name not found"
    }
    set slack 1e9
    foreach path [find_timing_paths -to $pin -path_delay max -scenes $scene -group_path_count 1] {
      set slack [expr {min($slack, [get_property $path slack])}]
    }
    puts $list [format "%s %.3f" $name $slack]
  }
  close $list
  puts "stage_timing: setup of [llength $names] pins written to $::env(SETUP_LIST)"
}
