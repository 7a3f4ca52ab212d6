# lane outline: utilization over the placed cell area, twice as tall as wide
source flow/common/scan_cells.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# synthesized cell area, and what the scan swap adds
set cell_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  set twin [scan_twin $master]
  if {$twin ne ""} {
    set twin_area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
    set scan_area [expr {$scan_area + $twin_area - $area}]
  }
}

# placement removes synthesis buffers and adds port buffers, repair and taps;
# the net growth is measured at 3_place
set placed_area [expr {($cell_area + $scan_area) * $::env(LANE_PLACE_GROWTH)}]
set core_area [expr {$placed_area / $::env(LANE_UTILIZATION)}]

# Die width W and height 2W, W on a 0.27 um grid (five sites, so that 2W is two
# rows), with a four-row margin m: (W - 2m)(2W - 2m) = core area.
set grid 0.27
set margin 1.08
set width [expr {(6 * $margin + sqrt(4 * $margin * $margin + 8 * $core_area)) / 4}]
set width [expr {ceil($width / $grid) * $grid}]
set height [expr {2 * $width}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
utl::info FLW 710 [format "lane outline: cells %.1f um2, scan %.1f um2, placed estimate %.1f um2, die %s, core %s" \
  $cell_area $scan_area $placed_area $::env(DIE_AREA) $::env(CORE_AREA)]
