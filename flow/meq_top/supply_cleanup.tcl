# Supply shapes that the pin strip's trim (flow/meq_top/pdn_trim.tcl) left
# without a via, and the die-edge pin shapes that only they reached, between
# window_bottom and window_top (database units): a shape on M5 to M8 within
# the window that no via of its net on that layer overlaps is removed, and a
# pin shape on M5 to M8 within the window that touches no wire of its net on
# its layer is removed (a net's pin holds all its shapes, so the pin is drawn
# again without it). Returns {shapes pin_shapes}.
proc ::remove_unjoined_supply {window_bottom window_top} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set floating 0
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set vias {}
    set shapes {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box yMax] <= $window_bottom || [$box yMin] >= $window_top} continue
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          lappend vias [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
            [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
          continue
        }
        if {[[$box getTechLayer] getName] ni {M5 M6 M7 M8}} continue
        if {[$box yMin] < $window_bottom || [$box yMax] > $window_top} continue
        lappend shapes $box
      }
    }
    foreach box $shapes {
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      set layer [[$box getTechLayer] getName]
      set joined 0
      foreach via $vias {
        lassign $via vx0 vy0 vx1 vy1 bottom top
        if {$layer ni [list $bottom $top]} continue
        if {$vx0 < $x1 && $vx1 > $x0 && $vy0 < $y1 && $vy1 > $y0} {
          set joined 1
          break
        }
      }
      if {$joined} continue
      utl::info FLW 542 [format "supply: %s shape without a via removed, %s (%.3f %.3f) to (%.3f %.3f) um" \
        $net_name [[$box getTechLayer] getName] [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
        [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
      odb::dbSBox_destroy $box
      incr floating
    }
  }

  # the supply pin shapes at the die's edge that ended those shapes, on M5 to
  # M8 within the same window, now touch no shape of their net. A net's pin
  # holds all its shapes, so the pin is drawn again without them.
  set orphans 0
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set wires {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box yMax] < $window_bottom || [$box yMin] > $window_top} continue
        lappend wires [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        set keep {}
        set dropped 0
        foreach box [$bpin getBoxes] {
          set layer [$box getTechLayer]
          set shape [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          if {[$layer getName] ni {M5 M6 M7 M8} || [$box yMin] < $window_bottom || [$box yMax] > $window_top} {
            lappend keep $shape
            continue
          }
          set touched 0
          foreach wire $wires {
            lassign $wire wire_layer wx0 wy0 wx1 wy1
            if {$wire_layer eq [$layer getName] && $wx0 <= [$box xMax] && $wx1 >= [$box xMin] \
                && $wy0 <= [$box yMax] && $wy1 >= [$box yMin]} {
              set touched 1
              break
            }
          }
          if {$touched} {
            lappend keep $shape
          } else {
            utl::info FLW 544 [format "supply: %s pin shape without a wire removed, %s (%.3f %.3f) um" \
              $net_name [$layer getName] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
            incr dropped
          }
        }
        if {!$dropped} continue
        set status [$bpin getPlacementStatus]
        odb::dbBPin_destroy $bpin
        set bpin [odb::dbBPin_create $bterm]
        foreach shape $keep {
          odb::dbBox_create $bpin {*}$shape
        }
        $bpin setPlacementStatus $status
        incr orphans $dropped
      }
    }
  }
  return [list $floating $orphans]
}
