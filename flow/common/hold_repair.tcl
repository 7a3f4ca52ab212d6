# Hold repair after the clock tree, with one corner loaded (CORNERS names it).
#
# With both corners in one session, a divided clock gets the slow corner's
# latency up to its clock gate at the fast corner too, so the repair would
# insert buffers for hold misses that sign-off, which times one corner at a
# time, does not see, and would leave others unseen. The tree step repairs
# setup with both corners; this step repairs hold, a corner a session, at the
# flow's margin (HOLD_SLACK_MARGIN), without breaking setup at that corner.
#
# HOLD_IN and HOLD_OUT name the databases in the results folder; the
# constraints are the flow's (HOLD_SDC), read with the built tree.
source $::env(SCRIPTS_DIR)/load.tcl
if {[llength $::env(CORNERS)] != 1} {
  utl::error FLW 901 "hold repair: one corner a session, CORNERS is '$::env(CORNERS)'"
}
load_design $::env(HOLD_IN) 4_cts.sdc
# clock wires estimated on M5, as the tree was built (flow/meq_top/clock_trunks.tcl)
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

set corner $::env(CORNERS)
proc hold_summary {label} {
  set failing [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 0]]
  utl::info FLW 902 [format "hold repair %s at the %s corner: worst hold %.1f ps, %d failing endpoints" \
    $label $::corner [expr {[sta::worst_slack_cmd min] * 1e12}] $failing]
}
hold_summary before

set before [llength [[ord::get_db_block] getInsts]]
source flow/common/clock_hold.tcl
hold_clock_tree 1
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
hold_clock_tree 0
check_placement -verbose
estimate_parasitics -placement
set added [expr {[llength [[ord::get_db_block] getInsts]] - $before}]
utl::info FLW 903 "hold repair at the $corner corner: $added cells added"
hold_summary after
report_worst_slack -max

write_db $::env(RESULTS_DIR)/$::env(HOLD_OUT)
