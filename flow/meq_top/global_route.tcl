# before global routing: a buffer at every switching port, as in the lane
source flow/common/port_buffers.tcl

# Clock nets on M5 to M7, routed ahead of every other net
# (flow/meq_top/clock_routes.tcl): the stage's first, full global route is
# followed by a second one that routes the clock nets above the leaves first.
source flow/meq_top/clock_routes.tcl
rename ::global_route ::global_route_stock
proc ::global_route {args} {
  ::global_route_stock {*}$args
  if {"-start_incremental" ni $args && "-end_incremental" ni $args} {
    meq_clock_routes_first
  }
}

# Repair after global routing mends setup only, with both corners loaded, and
# stops after a bounded number of iterations. Hold is left to the one-corner
# sessions after the tree and after routing (flow/common/hold_repair.tcl,
# flow/meq_top/eco.tcl): with both corners loaded, the divided clocks get the
# slow corner's latency up to their gates at the fast corner too.
rename ::repair_timing_helper ::repair_timing_helper_unbounded
proc ::repair_timing_helper {args} {
  ::repair_timing_helper_unbounded -setup -max_iterations 300 {*}$args
}
