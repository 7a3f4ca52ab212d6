# Hold repair after global routing, with one corner loaded (CORNERS names it)
# and the global routes' parasitics.
#
# The global-route stage balances the clock branches again with the routes'
# parasitics (flow/meq_top/clock_balance_grt.tcl), which moves some branches
# by tens of picoseconds after the tree step's hold repair. This step repairs
# hold against those arrivals before detailed routing, a corner a session as
# after the tree (flow/common/hold_repair.tcl), at the flow's margin
# (HOLD_SLACK_MARGIN), without breaking setup at that corner. The session
# routes the design globally again, the clock nets ahead of the others, so
# that the new cells' nets get routes and the database keeps guides for
# every net.
#
# HOLD_IN and HOLD_OUT name the databases in the results folder; the
# constraints are the flow's (HOLD_SDC), read with the built tree. With
# HOLD_SETUP = 1 the session repairs setup before hold.
source $::env(SCRIPTS_DIR)/load.tcl
if {[llength $::env(CORNERS)] != 1} {
  utl::error FLW 904 "hold repair at global route: one corner a session, CORNERS is '$::env(CORNERS)'"
}
load_design $::env(HOLD_IN) 5_1_grt.sdc
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)
# clock nets on M5 to M7 and routed ahead of the others, as in the
# global-route stage (flow/meq_top/clock_routes.tcl)
source flow/meq_top/clock_routes.tcl
global_route -congestion_iterations 50 -allow_congestion
meq_clock_routes_first
estimate_parasitics -global_routing

set corner $::env(CORNERS)
proc hold_summary {label} {
  set failing [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 0]]
  utl::info FLW 905 [format "hold repair at global route %s, %s corner: worst hold %.1f ps, %d failing endpoints" \
    $label $::corner [expr {[sta::worst_slack_cmd min] * 1e12}] $failing]
}
hold_summary before

set before [llength [[ord::get_db_block] getInsts]]
source flow/common/clock_hold.tcl
hold_clock_tree 1
# The slow session is the last of the stage, and detailed routing follows
# its global routes. It repairs slew, capacitance and fanout on them first
# (HOLD_SETUP = 1): the stage's own repair_design ran on the stage's first
# routes, and its misses on these routes reached sign-off (runs/signoff_top_3,
# electrical). It then repairs setup: the balance moved the clock branches
# after the stage's own setup repair.
if {[info exists ::env(HOLD_SETUP)] && $::env(HOLD_SETUP)} {
  repair_design -slew_margin $::env(SLEW_MARGIN) -verbose
  repair_timing -setup -setup_margin 0 -max_iterations 300 -verbose
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion
hold_clock_tree 0
check_placement -verbose
estimate_parasitics -global_routing
set added [expr {[llength [[ord::get_db_block] getInsts]] - $before}]
utl::info FLW 906 "hold repair at global route, $corner corner: $added cells added"
hold_summary after
report_worst_slack -max
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(RESULTS_DIR)/$::env(HOLD_OUT)
