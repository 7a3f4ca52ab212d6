# the flow's constraints: functional mode with scan_mode and scan_en left free,
# so that placement, repair and the abstract also see the chains' paths
source constraints/meq_lane.func.sdc
unset_case_analysis [get_ports scan_mode]
unset_case_analysis [get_ports scan_en]
