# lane clock trees after the tree builder
# The builder balances each clock alone. Each clock then gets an entry buffer
# at its pin, so that the lane's insertion delay does not depend on the top's
# driver, and clk_qtr, the coefficient branch behind the hand-off clock gate
# and clk_half get delay at their roots until the register pairs of every
# crossing see the same arrival on both sides, at both corners. Timing is
# repaired against the balanced tree.
source flow/common/clock_latency.tcl
source flow/common/clock_tools.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# propagated clocks
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)
estimate_parasitics -placement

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
