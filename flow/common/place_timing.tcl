# timing of a placed block at the slow corner with ideal clocks, one mode a session
# TIMING_ODB (in RESULTS_DIR), TIMING_SDC and TIMING_MODE name the database, the
# constraints and the report; the report goes to REPORTS_DIR.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(TIMING_ODB)
read_sdc $::env(TIMING_SDC)
source $::env(SET_RC_TCL)
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/place_timing.$::env(TIMING_MODE).rpt
set out [open $report w]
puts $out "database $::env(TIMING_ODB), constraints $::env(TIMING_SDC), slow corner, ideal clocks"
puts $out ""

# worst setup and hold slack for each pair of launch and capture clocks
# A query's paths last only until the next query, so each slack is read at once.
set clocks {}
foreach clock [all_clocks] {
  lappend clocks [get_name $clock]
}
set clocks [lsort $clocks]
puts $out [format "%-10s %-10s %10s %10s %8s" launch capture "setup ps" "hold ps" failing]
foreach launch $clocks {
  foreach capture $clocks {
    set paths [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max -group_path_count 1]
    if {![llength $paths]} continue
    set setup [get_property [lindex $paths 0] slack]
    set paths [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay min -group_path_count 1]
    set hold [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "-"}]
    set failing [llength [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
      -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
    puts $out [format "%-10s %-10s %10.1f %10s %8d" $launch $capture $setup $hold $failing]
  }
}
puts $out ""

# cells by threshold voltage, taps and fill left out
set counts {R 0 L 0 SL 0}
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
    dict incr counts $vt
    incr total
  }
}
puts $out [format "cells %d: LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" $total \
  [expr {100.0 * [dict get $counts L] / $total}] [expr {100.0 * [dict get $counts R] / $total}] \
  [expr {100.0 * [dict get $counts SL] / $total}]]
close $out

sta::redirect_file_append_begin $report
report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
check_setup -verbose
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 2 -format full_clock_expanded -digits 1
sta::redirect_file_end
