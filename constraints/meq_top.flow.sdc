# the flow's constraints: functional mode with scan_mode and scan_en left free,
# so that placement and repair also see the chains' paths
source constraints/meq_top.func.sdc
unset_case_analysis [get_ports scan_mode]
unset_case_analysis [get_ports scan_en]
