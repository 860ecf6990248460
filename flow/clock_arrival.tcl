# Clock arrival helpers

# Latest rising clock arrival at a pin, at the slow corner
proc max_rise_arrival {pin} {
  global setup_scene
  sta::redirect_string_begin
  report_arrival {*}$setup_scene $pin
  set text [sta::redirect_string_end]
  foreach line [split $text "\n"] {
    if {[regexp {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $line -> clock early late]} {
      return $late
    }
  }
  return ""
}

# Mean of the latest rising arrivals, over every stride-th pin
proc mean_arrival {pins {stride 1}} {
  set total 0.0
  set count 0
  set seen 0
  foreach pin $pins {
    if {[incr seen] % $stride} continue
    set arrival [max_rise_arrival $pin]
    if {$arrival eq ""} continue
    set total [expr {$total + $arrival}]
    incr count
  }
  return [list [expr {$total / $count}] $count]
}
