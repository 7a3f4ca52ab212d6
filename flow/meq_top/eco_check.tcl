# Checking session of the top's ECO stage (rules.mk top-eco): reads the
# routed database ECO_IN with the extracted parasitics ECO_SPEF and the
# constraints ECO_SDC of one corner and mode, as eco.tcl reads them, and
# writes ECO_CHECK_OUT: "none", or what is short. Short is hold, and setup
# where ECO_SETUP is set, below ECO_CHECK_MARGIN ps, or any slew, capacitance
# or fanout violation where ECO_REPAIR_DESIGN is set. It changes nothing.
#
# The reading is eco.tcl's own: every line of eco.tcl before its first
# "eco_summary before", so that both read the database, the libraries and the
# constraints alike.
set channel [open flow/meq_top/eco.tcl]
set text [read $channel]
close $channel
set end [string first "\neco_summary before\n" $text]
if {$end < 0} {
  utl::error FLW 965 "eco check: no 'eco_summary before' line in flow/meq_top/eco.tcl"
}
eval [string range $text 0 $end]
eco_summary check
# as in eco.tcl; the violation counts below crash without a check run first
report_check_types -max_slew -max_capacitance -max_fanout -violators

set margin $::env(ECO_CHECK_MARGIN)
set short {}
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
if {$hold < $margin} {
  lappend short [format "hold %.1f ps" $hold]
}
if {[info exists ::env(ECO_SETUP)] && $::env(ECO_SETUP)} {
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  if {$setup < $margin} {
    lappend short [format "setup %.1f ps" $setup]
  }
}
if {[info exists ::env(ECO_REPAIR_DESIGN)] && $::env(ECO_REPAIR_DESIGN)} {
  set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
  if {$limits > 0} {
    lappend short "$limits slew, capacitance or fanout violations"
  }
}
set channel [open $::env(ECO_CHECK_OUT) w]
if {[llength $short]} {
  utl::info FLW 966 "eco check: short of $margin ps at the $::corner corner: [join $short {, }]"
  puts $channel [join $short {, }]
} else {
  utl::info FLW 967 "eco check: nothing short of $margin ps at the $::corner corner"
  puts $channel none
}
close $channel
