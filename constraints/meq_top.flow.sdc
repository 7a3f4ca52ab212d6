# the flow's constraints: functional mode with scan_mode and scan_en left free,
# so that placement and repair also see the chains' paths
source constraints/meq_top.func.sdc
unset_case_analysis [get_ports scan_mode]
unset_case_analysis [get_ports scan_en]

# Scan enable is held at 0 by the functional mode and timed on scan_clk's
# 10 ns period by the shift mode. Left free here only so that the chains'
# hold paths are repaired, it has no 1 ns setup requirement on clk_core.
set_false_path -setup -from [get_ports scan_en]

# Scan mode is a constant in both modes (0 in the functional mode, 1 in the
# shift mode); it selects the clock root and opens the clock gates' test
# enables. Left free here only so that both clock roots are built, it has no
# timing requirement of its own.
set_false_path -from [get_ports scan_mode]
