# global routing congestion of the placed top, as the flow's routing stage would see it
read_db $::env(RESULTS_DIR)/$::env(CONGESTION_ODB)
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -congestion_iterations 10 -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt -verbose
