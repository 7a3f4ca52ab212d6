# lane clock trees after the tree builder
# The builder balances each clock alone. Each clock then gets an entry buffer
# at its pin, so that the lane's insertion delay does not depend on the top's
# driver, and clk_qtr, the coefficient branch behind the hand-off clock gate
# and clk_half get delay at their roots until the register pairs of every
# crossing see the same arrival on both sides, at both corners. Timing is
# repaired against the balanced tree.
source flow/common/clock_latency.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# propagated clocks
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)
estimate_parasitics -placement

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

# registers on each side of the crossings
set gated {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gate_net [[$inst findITerm GCLK] getNet]
  foreach pin [tree_sinks $gate_net] {
    dict set gated $pin [$gate_net getName]
  }
}
set registers {}
foreach clock {clk_core clk_half clk_qtr} {
  foreach pin [clock_register_pins $clock] {
    dict set registers $pin $clock
  }
}
set crossings {}
foreach {launch capture} {clk_qtr clk_core clk_core clk_qtr clk_half clk_core clk_half clk_qtr} {
  foreach pair [crossing_pairs $launch $capture] {
    if {![dict exists $registers [lindex $pair 1]]} continue
    dict lappend crossings "$launch $capture" $pair
  }
}

# entry buffers at the pins
foreach clock {clk_core clk_half clk_qtr} {
  add_clock_buffer $clock BUFx12_ASAP7_75t_L ${clock}_entry
}
estimate_parasitics -placement

# clk_qtr against the free clk_core registers: regressor capture and the
# hand-off toggle
set pairs {}
foreach pair [dict get $crossings "clk_core clk_qtr"] {
  lappend pairs [lreverse $pair]
}
foreach pair [dict get $crossings "clk_qtr clk_core"] {
  if {![dict exists $gated [lindex $pair 1]]} {
    lappend pairs $pair
  }
}
pad_clock clk_qtr $pairs clk_qtr

# each gated branch against the clk_qtr registers that load it
set branches {}
foreach pair [dict get $crossings "clk_qtr clk_core"] {
  lassign $pair launch capture
  if {[dict exists $gated $capture]} {
    dict lappend branches [dict get $gated $capture] [list $capture $launch]
  }
}
set index 0
dict for {gate_net pairs} $branches {
  pad_clock $gate_net $pairs gated_$index
  incr index
}

# clk_half against every register that its configuration reaches
set pairs [concat [dict get $crossings "clk_half clk_core"] [dict get $crossings "clk_half clk_qtr"]]
pad_clock clk_half $pairs clk_half

detailed_placement
estimate_parasitics -placement

# insertion delay and skew after balancing
foreach clock {clk_core clk_half clk_qtr} {
  set latency [pin_latencies [clock_register_pins $clock]]
  set times {}
  dict for {pin corners} $latency {
    dict for {corner time} $corners {
      dict lappend times $corner $time
    }
  }
  dict for {corner values} $times {
    utl::info FLW 763 [format "clock %s %s: insertion %.1f to %.1f ps, mean %.1f ps" $clock $corner \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
  }
}
dict for {crossing pairs} $crossings {
  utl::info FLW 764 "crossing [join $crossing ->]: [llength $pairs] pairs, launch less capture [offset_text [pair_offsets $pairs]]"
}

# port budgets from the balanced tree, then repair
read_sdc $::env(LANE_SDC)
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
