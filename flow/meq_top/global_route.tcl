# before global routing: a buffer at every switching port, as in the lane
source flow/common/port_buffers.tcl

# Repair after global routing stops after a bounded number of iterations, as
# after the clock tree: the flow's own call would grind on the two long
# clk_qtr paths of the RTL (runs/top_place_2) that no repair can mend.
rename ::repair_timing_helper ::repair_timing_helper_unbounded
proc ::repair_timing_helper {args} {
  ::repair_timing_helper_unbounded -max_iterations 300 {*}$args
}
