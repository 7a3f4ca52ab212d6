# After the power grid (POST_PDN_TCL): the lanes' pin strip keeps no supply
# metal on M5 and M6 and no supply via, and no via stays on a strap's end.
#
# Each lane has 334 signal pins on M5 along its top edge, 0.144 um apart; the
# grid's M5 straps, a pair every 5.4 um, ran down to that edge and left 18 of
# the 26 straps over a lane within 0.3 um of a pin, with no escape for those
# pins (runs/top_route_1). The strip (outline.tcl, pin_strip) above the
# lanes holds no row (floorplan.tcl blocks it), so no rail needs feeding
# there: M5 and M6 shapes that cross it are cut just inside its edges, and
# the vias to M5 and M6 that lie wholly in it are removed. Shapes and edge
# pins that are then left without a via go too, and the grid must reach
# every fixed cell (the check stops the flow here, not at the final report).
source flow/meq_top/outline.tcl
source flow/meq_top/supply_cleanup.tcl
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
# The rows below and above the strip have their rails on its edges. Their
# vias, which reach 0.02 um into the strip, stay, and the M5 and M6 pieces
# outside are cut 0.05 um inside the strip, so that they still land on them
# (runs/top_route_2: cut at the edges, the row above lost its VSS rail).
set cut_bottom [expr {$strip_bottom + round(0.05 * $dbu)}]
set cut_top [expr {$strip_top - round(0.05 * $dbu)}]

set cut 0
set removed 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      # shapes that reach into the strip, not those that only touch it
      if {[$box yMax] <= $strip_bottom || [$box yMin] >= $strip_top} continue
      if {[$box isVia]} {
        # vias that lie wholly in the strip
        if {[$box yMin] < $strip_bottom || [$box yMax] > $strip_top} continue
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {[[$via getBottomLayer] getName] in {M5 M6} || [[$via getTopLayer] getName] in {M5 M6}} {
          odb::dbSBox_destroy $box
          incr removed
        }
        continue
      }
      set layer [$box getTechLayer]
      if {[$layer getName] ni {M5 M6}} continue
      if {[$box yMax] <= $cut_bottom || [$box yMin] >= $cut_top} continue
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      set shape [$box getWireShapeType]
      set direction [$box getDirection]
      odb::dbSBox_destroy $box
      if {$y0 < $cut_bottom} {
        odb::dbSBox_create $swire $layer $x0 $y0 $x1 $cut_bottom $shape $direction
      }
      if {$y1 > $cut_top} {
        odb::dbSBox_create $swire $layer $x0 $cut_top $x1 $y1 $shape $direction
      }
      incr cut
    }
  }
}
utl::info FLW 533 [format "pdn trim: strip %.3f to %.3f um, %d M5 and M6 shapes cut, %d vias removed" \
  [expr {double($strip_bottom) / $dbu}] [expr {double($strip_top) / $dbu}] $cut $removed]

# Vias on the end of a strap: where an M7 strap of the top grid starts at a
# lane's edge 30 nm inside an M8 strap, pdngen draws a V7 via 30 nm tall,
# which does not lie inside its metals. A via whose landing on either metal
# is narrower than that layer's minimum width is removed; the strap keeps
# its other vias.
set slivers 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      foreach via_box [$via getBoxes] {
        set layer [$via_box getTechLayer]
        if {[$layer getType] ne "ROUTING"} continue
        set narrow [expr {min([$via_box xMax] - [$via_box xMin], [$via_box yMax] - [$via_box yMin])}]
        if {$narrow < [$layer getWidth]} {
          odb::dbSBox_destroy $box
          incr slivers
          break
        }
      }
    }
  }
}
utl::info FLW 535 "pdn trim: $slivers vias on strap ends removed"

# what the cut left without a via, within 3 um of the strip
lassign [remove_unjoined_supply [expr {$strip_bottom - round(3.0 * $dbu)}] \
  [expr {$strip_top + round(3.0 * $dbu)}]] floating orphans
utl::info FLW 534 "pdn trim: $floating supply shapes without a via and $orphans pin shapes without a wire removed"

# every shape and every fixed cell (macros, taps, end caps) on the grid;
# PSM-0069 stops the flow
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
