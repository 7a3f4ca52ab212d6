# Top outline, derived from the lane's and the SRAM's abstracts. Sourced by
# floorplan.tcl, and run by make (tclsh outline.tcl LANE_LEF SRAM_LEF) to
# print the die area.

namespace eval meq_outline {
  variable row_h 0.27
  variable m4_pitch 0.048
  # lanes go on a grid that is common to the site and the M5 tracks
  variable lane_grid 0.432

  variable strip_h 6.48
  variable lane_channel 4.0
  variable side_margin 10.8
  variable band_max 12.0
  variable sram_channel 10.8
  # Over a lane only M7 is free, and over an SRAM only M5 to M7, so wires
  # running east and west along the die have the band and this channel along
  # the north edge, above the SRAM row, to themselves.
  variable north_channel 10.8
  # Each lane has 334 signal pins on M5 along its top edge, 0.144 um apart.
  # A strip of this height above the lanes holds no row and no supply metal
  # on M5 and M6, so that every pin can leave the lane (runs/top_route_1).
  variable pin_strip 2.16
}

proc meq_outline::snap {value grid} {
  return [expr {round(floor($value / $grid + 1e-6)) * $grid}]
}

# The placement blockage over the pin strip: from the row edge at or below
# the lanes' top to the row edge at or above the strip's top, so that no row
# reaches into the strip whatever the lanes' height (the tap script removes
# only rows wholly under a blockage).
proc meq_outline::strip_rows {lane_top} {
  variable row_h
  variable pin_strip
  set bottom [snap $lane_top $row_h]
  set top [expr {ceil(($lane_top + $pin_strip) / $row_h - 1e-6) * $row_h}]
  return [list [format %.3f $bottom] [format %.3f $top]]
}

proc meq_outline::compute {lane_w lane_h sram_h} {
  variable row_h
  variable m4_pitch
  variable lane_grid
  variable strip_h
  variable lane_channel
  variable side_margin
  variable band_max

  # lane pitch nearest to lane width plus the channel, on the lane grid
  set lane_pitch [expr {round(($lane_w + $lane_channel) / $lane_grid) * $lane_grid}]
  set lane_y $strip_h
  set lane_top [expr {$lane_y + $lane_h}]
  set die_w [expr {ceil((2 * $side_margin + 7 * $lane_pitch + $lane_w) / $lane_grid - 1e-6) * $lane_grid}]

  # tallest row-aligned die whose SRAM row, north_channel below the north
  # edge and on the M4 grid, leaves a band of at most band_max above the lanes
  variable north_channel
  set die_h [snap [expr {$lane_top + $band_max + $sram_h + $north_channel}] $row_h]
  while {[snap [expr {$die_h - $north_channel - $sram_h}] $m4_pitch] - $lane_top > $band_max + 1e-6} {
    set die_h [expr {$die_h - $row_h}]
  }
  set sram_y [snap [expr {$die_h - $north_channel - $sram_h}] $m4_pitch]

  return [dict create lane_pitch $lane_pitch lane_x $side_margin lane_y $lane_y \
    lane_top [format %.3f $lane_top] die_w [format %.3f $die_w] die_h [format %.3f $die_h] \
    sram_y [format %.3f $sram_y] band [format %.3f [expr {$sram_y - $lane_top}]]]
}

proc meq_outline::lef_size {lef_file macro} {
  set stream [open $lef_file]
  set text [read $stream]
  close $stream
  if {![regexp "MACRO\\s+$macro\\M.*?SIZE\\s+(\\S+)\\s+BY\\s+(\\S+)" $text -> width height]} {
    error "no SIZE for $macro in $lef_file"
  }
  return [list $width $height]
}

if {[info exists argv0] && [file tail $argv0] eq "outline.tcl"} {
  lassign $argv lane_lef sram_lef
  lassign [meq_outline::lef_size $lane_lef meq_lane] lane_w lane_h
  lassign [meq_outline::lef_size $sram_lef fakeram_256x64] sram_w sram_h
  set outline [meq_outline::compute $lane_w $lane_h $sram_h]
  puts "0 0 [dict get $outline die_w] [dict get $outline die_h]"
}
