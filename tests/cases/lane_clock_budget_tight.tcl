# A deliberately tight lane clock budget (10 ps for every pair and corner),
# which the routed top cannot keep: scripts/lane_clock_budget.tcl must fail
# with it (BUDGET_LIMITS=tests/cases/lane_clock_budget_tight.tcl).
foreach corner {slow fast} {
  foreach launch {clk_core clk_half clk_qtr} {
    foreach capture {clk_core clk_half clk_qtr} {
      if {$launch ne $capture} {
        set ::meq_lane_clock_budget($corner,$launch,$capture) {10 10}
      }
    }
  }
}
