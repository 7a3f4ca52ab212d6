# Before the final report (PRE_FINAL_REPORT_TCL), ahead of 6_final.odb.
#
# 1. M8 and M9 resistance for the flow's drop analysis (layer_rc.tcl).
# 2. Supply shapes that the pin strip's trim (pdn_trim.tcl) left without a
#    via are removed. The trim removes every supply via that reaches into the
#    strip; that left the ends of M6 straps between the lanes' top edge and
#    the strip, and an M8 strap along the lanes' top edge whose M7 vias
#    reached 0.03 um into the strip, without any via, and the drop analysis
#    stopped on them (PSM-0069, runs/top_route_2). A shape on M5 to M8 that
#    lies within 3 um of the strip and that no via of its net on that layer
#    overlaps is removed; it carries no current, and nothing else changes.
source flow/meq_top/layer_rc.tcl
source flow/meq_top/outline.tcl
source flow/meq_top/supply_cleanup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lane_top ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "meq_lane"} {
    set lane_top [[$inst getBBox] yMax]
  }
}
if {$lane_top eq ""} {
  utl::error FLW 541 "final report: no lane"
}
set window_bottom [expr {$lane_top - round(3.0 * $dbu)}]
set window_top [expr {$lane_top + round(($meq_outline::pin_strip + 3.0) * $dbu)}]

lassign [remove_unjoined_supply $window_bottom $window_top] floating orphans
utl::info FLW 543 "final report: $floating supply shapes without a via and $orphans pin shapes without a wire removed near the pin strip"
