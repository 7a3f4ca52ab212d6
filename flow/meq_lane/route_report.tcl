# timing of the routed lane at one corner, in a session of its own
# REPORT_ODB (in RESULTS_DIR) is timed with REPORT_SPEF's parasitics against
# the sign-off constraints of REPORT_MODE (default func) at REPORT_CORNER
# (slow or fast): slack per clock pair, insertion delay and skew per clock,
# the arrival offset of every crossing register pair, and cells by Vt.
source flow/common/clock_latency.tcl
set corner $::env(REPORT_CORNER)
set mode [expr {[info exists ::env(REPORT_MODE)] ? $::env(REPORT_MODE) : "func"}]
set libraries [dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES} $corner]

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env($libraries) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(REPORT_ODB)
source $::env(SET_RC_TCL)
read_spef $::env(RESULTS_DIR)/$::env(REPORT_SPEF)
set ::clock_tree_built 1
read_sdc constraints/meq_lane.$mode.sdc

# A port load set after the parasitics is timed wrongly until they are read again.
read_spef $::env(RESULTS_DIR)/$::env(REPORT_SPEF)

set report $::env(REPORTS_DIR)/route_report.$corner.$mode.rpt
set out [open $report w]
puts $out "database $::env(REPORT_ODB), parasitics $::env(REPORT_SPEF), $mode mode, $corner corner, propagated clocks"
puts $out ""

# worst setup and hold slack for each pair of launch and capture clocks
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
puts $out [format "%-10s %-10s %10s %10s %8s %8s" launch capture "setup ps" "hold ps" "setup" "hold"]
puts $out [format "%-10s %-10s %10s %10s %8s %8s" "" "" "" "" failing failing]
foreach launch $clocks {
  foreach capture $clocks {
    set slacks {}
    set failing {}
    foreach delay {max min} {
      set paths [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $delay \
        -group_path_count 1]
      lappend slacks [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "-"}]
      lappend failing [llength [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
        -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
    }
    if {[lindex $slacks 0] eq "-" && [lindex $slacks 1] eq "-"} continue
    puts $out [format "%-10s %-10s %10s %10s %8d %8d" $launch $capture {*}$slacks {*}$failing]
  }
}
puts $out ""

# insertion delay and skew of each clock at its registers
puts $out [format "%-10s %10s %10s %10s %10s %10s" clock registers "min ps" "mean ps" "max ps" "spread ps"]
set latency {}
set insertion {}
foreach clock $clocks {
  set pins [clock_register_pins $clock]
  set times {}
  dict for {pin corners} [pin_latencies $pins] {
    # OpenSTA passes no edge through a clock gate whose test enable is held at 1
    if {![dict size $corners]} continue
    set time [lindex [dict values $corners] 0]
    dict set latency $pin $time
    lappend times $time
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  dict set insertion $clock [format %.1f $mean]
  puts $out [format "%-10s %10d %10.1f %10.1f %10.1f %10.1f" $clock [llength $times] $low $mean $high \
    [expr {$high - $low}]]
}
puts $out ""

# The mean insertion delay of each clock from the block's pin, beside its
# views: the top's clock tree balances its own registers against it.
if {$mode eq "func"} {
  set file [open $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.insertion w]
  puts $file "# mean clock insertion delay in ps from the pin to the registers, $corner corner,"
  puts $file "# written by flow/meq_lane/route_report.tcl from $::env(REPORT_ODB) and $::env(REPORT_SPEF)"
  dict for {clock mean} $insertion {
    puts $file "$clock $mean"
  }
  close $file
}

# arrival offsets of the register pairs that cross between clocks
puts $out [format "%-10s %-10s %8s %14s %14s %14s" launch capture pairs "min offset ps" "max offset ps" "worst ps"]
foreach launch $clocks {
  foreach capture $clocks {
    if {$launch eq $capture} continue
    set pairs {}
    foreach pair [crossing_pairs $launch $capture] {
      if {[dict exists $latency [lindex $pair 1]]} {
        lappend pairs $pair
      }
    }
    if {![llength $pairs]} continue
    set offsets [lmap pair $pairs {expr {[dict get $latency [lindex $pair 0]] - [dict get $latency [lindex $pair 1]]}}]
    set low [tcl::mathfunc::min {*}$offsets]
    set high [tcl::mathfunc::max {*}$offsets]
    puts $out [format "%-10s %-10s %8d %14.1f %14.1f %14.1f" $launch $capture [llength $pairs] $low $high \
      [expr {max(abs($low), abs($high))}]]
  }
}
puts $out "offset: clock arrival at the launching register less that at the capturing register"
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
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_clock_latency -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
check_setup -verbose
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
sta::redirect_file_end
