# Rows, taps and end caps. Rows are cut around the macros; the channels
# between lanes, under hard placement blockages, keep no row at all, so no
# cell, tap or end cap stands there. Every row, however short, gets end caps
# of the tap cell at both ends and taps in between.
set block [ord::get_db_block]
set tap_master $::env(TAP_CELL_NAME)

cut_rows -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

set removed 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set area [$blockage getBBox]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= [$area xMin] && [$box xMax] <= [$area xMax] &&
        [$box yMin] >= [$area yMin] && [$box yMax] <= [$area yMax]} {
      odb::dbRow_destroy $row
      incr removed
    }
  }
}
utl::info FLW 521 "taps: $removed rows removed under hard placement blockages"

# The lower rail of a row on the die's south edge would lie half outside the
# die, where no via reaches it, so that row is left empty.
set die_bottom [[$block getDieArea] yMin]
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] == $die_bottom} {
    odb::dbRow_destroy $row
  }
}

tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# each row segment must hold taps of its own
set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    set box [$inst getBBox]
    dict lappend taps_by_row [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set untapped 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set found 0
  if {[dict exists $taps_by_row [$box yMin]]} {
    foreach span [dict get $taps_by_row [$box yMin]] {
      if {[lindex $span 0] >= [$box xMin] && [lindex $span 1] <= [$box xMax]} {
        set found 1
        break
      }
    }
  }
  if {!$found} {
    incr untapped
  }
}
if {$untapped > 0} {
  utl::error FLW 522 "taps: $untapped row segments have no tap"
}
