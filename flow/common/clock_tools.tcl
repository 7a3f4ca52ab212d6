# clock tree tools shared by the lane's and the top's clock-tree hooks:
# sinks below a clock net, clock buffers added and removed by name, and
# delay padding at a branch root until register pairs see equal arrivals.
# Needs flow/common/clock_latency.tcl.

# register clock pins below a clock net, through the tree's buffers
proc ::tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set output [$inst findITerm Y]
    if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend sinks {*}[tree_sinks [$output getNet]]
      }
    } else {
      # the timer's names carry no escapes before brackets
      lappend sinks [string map {"\\[" "[" "\\]" "]"} "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $sinks
}

# a buffer between a net's driver and its loads, next to the driver
proc ::add_clock_buffer {net_name cell name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set net [$block findNet $net_name]
  set ports [$net getBTerms]
  if {[llength $ports]} {
    set box [[lindex [[lindex $ports 0] getBPins] 0] getBBox]
  } else {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set box [[$iterm getInst] getBBox]
      }
    }
  }
  set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
  # insert_buffer appends a number to the names that it is given
  set buffer [insert_buffer -net $net_name -buffer_cell $cell -location [list $x $y] -buffer_name $name \
    -net_name $name]
  set inst [sta::sta_to_db_inst $buffer]
  [[$inst findITerm Y] getNet] setSigType CLOCK
  return [$inst getName]
}

# the reverse of add_clock_buffer
proc ::remove_clock_buffer {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# {corner {min max}} of the arrival offsets, first pin of each pair less second
proc ::pair_offsets {pairs} {
  set names [lsort -unique [concat {*}$pairs]]
  set latency [pin_latencies $names]
  set offsets {}
  foreach pair $pairs {
    lassign $pair first second
    dict for {corner time} [dict get $latency $first] {
      dict lappend offsets $corner [expr {$time - [dict get $latency $second $corner]}]
    }
  }
  return [dict map {corner values} $offsets {
    list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
  }]
}

proc ::worst_offset {offsets} {
  set worst 0
  dict for {corner range} $offsets {
    foreach value $range {
      set worst [expr {max($worst, abs($value))}]
    }
  }
  return $worst
}

proc ::offset_text {offsets} {
  return [join [lmap {corner range} $offsets {format "%s %.1f to %.1f ps" $corner {*}$range}] ", "]
}

# Delay buffers go in one at a time after the driver of net_name, which
# delays the first pin of each pair, as long as the worst offset shrinks.
proc ::pad_clock {net_name pairs label} {
  set cell BUFx4_ASAP7_75t_L
  set offsets [pair_offsets $pairs]
  utl::info FLW 761 "clock balance $label: [llength $pairs] pairs, [offset_text $offsets]"
  set count 0
  while {$count < 16} {
    set name [add_clock_buffer $net_name $cell ${label}_delay_$count]
    estimate_parasitics -placement
    set padded [pair_offsets $pairs]
    if {[worst_offset $padded] >= [worst_offset $offsets]} {
      remove_clock_buffer $name
      estimate_parasitics -placement
      break
    }
    set offsets $padded
    incr count
  }
  utl::info FLW 762 "clock balance $label: $count x $cell, [offset_text $offsets]"
}
