# After the power grid (POST_PDN_TCL): the lanes' pin strip keeps no supply
# metal on M5 and M6 and no supply via.
#
# Each lane has 334 signal pins on M5 along its top edge, 0.144 um apart; the
# grid's M5 straps, a pair every 5.4 um, ran down to that edge and left 18 of
# the 26 straps over a lane within 0.3 um of a pin, with no escape for those
# pins (runs/top_route_1). The strip (outline.tcl, pin_strip) above the
# lanes holds no row (floorplan.tcl blocks it), so no rail needs feeding
# there: M5 and M6 shapes that cross it are cut at its edges, and vias in it
# are removed.
source flow/meq_top/outline.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set lane_top ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "meq_lane"} {
    set top [[$inst getBBox] yMax]
    if {$lane_top ne "" && $top != $lane_top} {
      utl::error FLW 531 "pdn trim: lanes end at different heights"
    }
    set lane_top $top
  }
}
if {$lane_top eq ""} {
  utl::error FLW 532 "pdn trim: no lane"
}
set strip_bottom $lane_top
set strip_top [expr {$lane_top + round($meq_outline::pin_strip * $dbu)}]

set cut 0
set removed 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      # shapes that reach into the strip, not those that only touch it
      if {[$box yMax] <= $strip_bottom || [$box yMin] >= $strip_top} continue
      if {[$box isVia]} {
        odb::dbSBox_destroy $box
        incr removed
        continue
      }
      set layer [$box getTechLayer]
      if {[$layer getName] ni {M5 M6}} continue
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      set shape [$box getWireShapeType]
      set direction [$box getDirection]
      odb::dbSBox_destroy $box
      if {$y0 < $strip_bottom} {
        odb::dbSBox_create $swire $layer $x0 $y0 $x1 $strip_bottom $shape $direction
      }
      if {$y1 > $strip_top} {
        odb::dbSBox_create $swire $layer $x0 $strip_top $x1 $y1 $shape $direction
      }
      incr cut
    }
  }
}
utl::info FLW 533 [format "pdn trim: strip %.3f to %.3f um, %d M5 and M6 shapes cut, %d vias removed" \
  [expr {double($strip_bottom) / $dbu}] [expr {double($strip_top) / $dbu}] $cut $removed]
