# The top's ECO session: flow/meq_top/eco.tcl, with every routed signal net's
# wires destroyed ahead of its detailed route.
#
# The detailed router routes the whole top again from its guides in an ECO
# session anyway (each worker's first pass rips up every net in its region).
# With the wires of untouched nets left in place, it stopped in its first pass
# with DRT-1231, "Pin u_combine/hold_data[57]$_DFFE_PP_/SE does not have access
# point", on a net that the ECO had not touched (make signoff at d2aad71, the
# fast shift session). Every signal net with global-route guides loses its
# wires here and keeps its guides; a net without guides keeps its wires and is
# counted.
rename ::detailed_route ::detailed_route_stock
proc ::detailed_route {args} {
  set destroyed 0
  set kept 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    if {[llength [$net getGuides]] == 0} {
      incr kept
      continue
    }
    odb::dbWire_destroy $wire
    incr destroyed
  }
  utl::info FLW 957 "eco: wires of $destroyed routed signal nets destroyed ahead of detailed routing,\
    $kept nets without guides keep theirs"
  ::detailed_route_stock {*}$args
}
source flow/meq_top/eco.tcl
