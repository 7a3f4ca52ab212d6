# clock arrival at registers and the register pairs of clock crossings
# Latencies are in ps, midway between the early and the late arrival of the
# rising edge, for every corner that the session has loaded.

# {corner ps} at one register clock pin
proc ::clock_pin_latency {pin} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop\)} [$path tag] -> corner]} continue
      dict lappend found $corner [expr {[$path arrival] * 1e12}]
    }
    $paths finish
  }
  return [dict map {corner times} $found {
    expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}
  }]
}

# {pin {corner ps}} for a list of clock pin names
proc ::pin_latencies {names} {
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set found {}
  foreach name $names {
    dict set found $name [clock_pin_latency [get_pins $name]]
  }
  return $found
}

# clock pin names of a clock's registers
proc ::clock_register_pins {clock} {
  return [lmap pin [all_registers -clock $clock -clock_pins -edge_triggered] {get_full_name $pin}]
}

# {launch capture} clock pin names of the register pairs that a crossing times
proc ::crossing_pairs {launch capture} {
  set launch_pins {}
  foreach name [clock_register_pins $launch] {
    dict set launch_pins $name 1
  }
  set pairs {}
  set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay min \
    -group_path_count 1000000 -endpoint_path_count 1]
  foreach pin [lmap end $ends {get_property $end endpoint}] {
    if {[get_property $pin is_port]} continue
    set capture_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction==input && is_clock"]
    foreach start [get_fanin -to $pin -startpoints_only -flat] {
      if {[get_property $start is_port]} continue
      set launch_pin [get_pins -quiet -of_objects [get_cells -of_objects $start] -filter "direction==input && is_clock"]
      if {$launch_pin eq "" || ![dict exists $launch_pins [get_full_name $launch_pin]]} continue
      lappend pairs [list [get_full_name $launch_pin] [get_full_name $capture_pin]]
    }
  }
  return [lsort -unique $pairs]
}
