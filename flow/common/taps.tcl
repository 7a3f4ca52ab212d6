# well taps and end caps
# The platform's checkerboard puts taps along each row. A short row beside a
# macro or a blockage can be left with a long stretch between them, so every
# row is checked afterwards: no site may lie farther than the tap distance
# from a tap in its own row, and longer stretches get taps of their own.
set tap_master $::env(TAP_CELL_NAME)
set tap_distance 25

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# tap centres by row
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limit [expr {2 * $tap_distance * $dbu}]
set taps_by_row {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tap_master} continue
  set box [$inst getBBox]
  dict lappend taps_by_row [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
}

# stretches longer than the distance get evenly spaced taps on the site grid
set master [[ord::get_db] findMaster $tap_master]
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set site [[$row getSite] getWidth]
  set centres {}
  if {[dict exists $taps_by_row $y]} {
    set centres [lsort -integer [dict get $taps_by_row $y]]
  }
  set previous [$box xMin]
  foreach centre [concat $centres [$box xMax]] {
    set gap [expr {$centre - $previous}]
    set count [expr {int(ceil(double($gap) / $limit)) - 1}]
    for {set i 1} {$i <= $count} {incr i} {
      set x [expr {$previous + $gap * $i / ($count + 1)}]
      set x [expr {[$box xMin] + ($x - [$box xMin]) / $site * $site}]
      set tap [odb::dbInst_create $block $master "TAP_ROW_[incr added]"]
      $tap setOrient [$row getOrient]
      $tap setLocation $x $y
      $tap setPlacementStatus LOCKED
    }
    set previous $centre
  }
}
utl::info FLW 740 "taps: $added added in rows with long stretches between taps"
