# Clock budget at the lane's clock pins, in ps, for each ordered pair of the
# lane's clocks (launch, capture) and corner: {setup hold}.
#
# In the top the three clocks part at the clock generator's gates, and each
# reaches a lane's pins over its own gate, buffers and trunk (about 300 ps at
# SS and 200 ps at FF). A check between two of them inside a lane then carries
# the offset of their nominal arrivals at the pins and the derate on both own
# paths, which the lane alone, with its clocks created at its pins, does not
# see:
#
#   hold  extra = late(capture) - early(launch)
#   setup extra = late(launch) - early(capture)
#
# The figures are those of the routed top of runs/top_route_3 (worst over the
# eight lanes, scripts/lane_clock_budget.tcl), plus 10 ps for a rebuild,
# rounded up to 5 ps. The derivation is in the design plan (Clock tree, Budget
# at the lane pins). The lane's constraints add them to the specification's
# uncertainty; the top's script checks that every lane of the routed top keeps
# them.
array set ::meq_lane_clock_budget {
  slow,clk_core,clk_half {80 35}
  slow,clk_core,clk_qtr  {70 50}
  slow,clk_half,clk_core {35 80}
  slow,clk_half,clk_qtr  {50 70}
  slow,clk_qtr,clk_core  {50 70}
  slow,clk_qtr,clk_half  {70 50}
  fast,clk_core,clk_half {50 30}
  fast,clk_core,clk_qtr  {50 35}
  fast,clk_half,clk_core {30 50}
  fast,clk_half,clk_qtr  {45 45}
  fast,clk_qtr,clk_core  {35 50}
  fast,clk_qtr,clk_half  {45 45}
}

# {setup hold} of a pair at a corner: slow, fast, or both (the larger of the
# two, for a session that times both corners at once)
proc meq_lane_clock_budget {corner launch capture} {
  if {$corner eq "both"} {
    lassign [meq_lane_clock_budget slow $launch $capture] slow_setup slow_hold
    lassign [meq_lane_clock_budget fast $launch $capture] fast_setup fast_hold
    return [list [expr {max($slow_setup, $fast_setup)}] [expr {max($slow_hold, $fast_hold)}]]
  }
  return $::meq_lane_clock_budget($corner,$launch,$capture)
}

# The corner that a session times: sign-off names it (SIGNOFF_ROLE slow,
# typical or fast; typical takes the slow figures), a flow session with one
# corner loaded names it in CORNERS, and a session with both takes the larger.
proc meq_lane_budget_corner {} {
  if {[info exists ::env(SIGNOFF_ROLE)]} {
    return [dict get {slow slow typical slow fast fast} $::env(SIGNOFF_ROLE)]
  }
  if {[info exists ::env(CORNERS)] && [string trim $::env(CORNERS)] in {slow fast}} {
    return [string trim $::env(CORNERS)]
  }
  return both
}
