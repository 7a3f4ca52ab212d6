# Rows are cut around the macros, and the channels between lanes, covered by
# hard placement blockages, keep no row at all: no cell, tap or end cap
# stands there. The taps follow in the shared taps script.
set block [ord::get_db_block]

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
utl::info FLW 521 "rows: $removed removed under hard placement blockages"
