# The global-route stage's database with its clock branches balanced again on
# the global routes' parasitics (flow/meq_top/clock_balance_grt.tcl), in a
# session of its own after the stage: the delay buffers that the balance
# makes in the database leave the resizer's parasitics inconsistent
# (EST-0104) for any repair later in the same session, so the repairs that
# follow run in sessions of their own (flow/meq_top/hold_repair_grt.tcl).
#
# BALANCE_IN and BALANCE_OUT name the databases in the results folder.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(BALANCE_IN) 5_1_grt.sdc
source $::env(FASTROUTE_TCL)
source flow/meq_top/clock_routes.tcl
global_route -congestion_iterations 50 -allow_congestion
meq_clock_routes_first
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
source flow/meq_top/clock_balance_grt.tcl
write_db $::env(RESULTS_DIR)/$::env(BALANCE_OUT)
