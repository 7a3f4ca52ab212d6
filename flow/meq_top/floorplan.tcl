# Top floorplan: eight lanes in a row along the south edge, a band for the
# partial-sum tree above them, the SRAM row above the band, and a channel
# between the SRAM row and the north edge.

source flow/meq_top/outline.tcl

set block [ord::get_db_block]

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc insts_of_master {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

# outline from the lane's and the SRAM's sizes
set lane_master [[ord::get_db] findMaster meq_lane]
set sram_master [[ord::get_db] findMaster fakeram_256x64]
set lane_w [um [$lane_master getWidth]]
set outline [meq_outline::compute $lane_w [um [$lane_master getHeight]] [um [$sram_master getHeight]]]
dict with outline {}

set core [$block getCoreArea]
if {abs([um [$core xMax]] - $die_w) > 0.001 || abs([um [$core yMax]] - $die_h) > 0.001} {
  utl::error FLW 501 "core [um [$core xMax]] x [um [$core yMax]] differs from the outline $die_w x $die_h"
}

# lanes by index
set lanes [dict create]
foreach inst [insts_of_master meq_lane] {
  if {![regexp {^u_lane(\d+)$} [$inst getName] -> index]} {
    utl::error FLW 502 "lane instance [$inst getName] has no index"
  }
  dict set lanes $index $inst
}
if {[lsort -integer [dict keys $lanes]] ne {0 1 2 3 4 5 6 7}} {
  utl::error FLW 503 "expected lanes 0 to 7, found [lsort -integer [dict keys $lanes]]"
}

# lane row, lane 0 at the west, all in orientation N
for {set index 0} {$index < 8} {incr index} {
  set x [expr {$lane_x + $index * $lane_pitch}]
  place_macro -macro_name [[dict get $lanes $index] getName] -location [list $x $lane_y] -orientation R0 -exact
}

# no cells in the channels between lanes
for {set index 0} {$index < 7} {incr index} {
  set x0 [expr {$lane_x + $index * $lane_pitch + $lane_w}]
  set x1 [expr {$lane_x + ($index + 1) * $lane_pitch}]
  create_blockage -region [list $x0 $lane_y $x1 $lane_top]
}

# the lanes' pin strip along the band's south side: a hard placement
# blockage across the die, out to the nearest row edges, so that the tap
# script removes every row that reaches into the strip (flow/meq_top/pdn_trim.tcl
# trims the grid in it)
lassign [meq_outline::strip_rows $lane_top] strip_bottom strip_top
create_blockage -region [list 0 $strip_bottom $die_w $strip_top]

# SRAMs by role
set srams [dict create]
foreach inst [insts_of_master fakeram_256x64] {
  if {![regexp {u_(rec_[ab][0-3]|preset|snap)[./]} [$inst getName] -> role]} {
    utl::error FLW 504 "SRAM instance [$inst getName] has no known role"
  }
  dict set srams $role $inst
}
if {[dict size $srams] != 10} {
  utl::error FLW 505 "expected 10 SRAMs, found [dict size $srams]"
}

# SRAM pairs face to face: the west one mirrored so that its pins, which sit
# on the master's west edge, face the east one's across a channel
proc place_pair {west east x y} {
  set east_x [expr {$x + [um [[$west getMaster] getWidth]] + $meq_outline::sram_channel}]
  place_macro -macro_name [$west getName] -location [list $x $y] -orientation MY -exact
  place_macro -macro_name [$east getName] -location [list $east_x $y] -orientation R0 -exact
}

# preset and snapshot at the west edge, beside the AXI logic
place_pair [dict get $srams preset] [dict get $srams snap] 0 $sram_y

# record pairs at the east edge, bank A west of bank B for each output,
# pairs back to back
set pair_w [expr {2 * [um [$sram_master getWidth]] + $meq_outline::sram_channel}]
for {set output 0} {$output < 4} {incr output} {
  set x [expr {$die_w - (4 - $output) * $pair_w}]
  place_pair [dict get $srams rec_a$output] [dict get $srams rec_b$output] $x $sram_y
}

foreach inst [concat [dict values $lanes] [dict values $srams]] {
  $inst setPlacementStatus FIRM
}

utl::info FLW 506 "die $die_w x $die_h um, lane pitch $lane_pitch um, band $band um"

source flow/meq_top/pins.tcl
