# lane pins by interface
# Playback enters at the south edge. Everything else leaves by the north edge
# towards the top's band: the clocks at the centre, control interfaces to the
# west, the error broadcast and the partial sums to the east.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# vertical pins on M5 tracks
set layer M5
set track_offset 0.012
set track_pitch 0.048
set pin_size {0.024 0.192}

proc ::lane_ports {pattern} {
  set names {}
  foreach port [get_ports -quiet $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

proc ::snap_to_track {x offset pitch} {
  return [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
}

set placed {}
proc ::place_row {names start pitch y} {
  upvar 1 layer layer track_offset offset track_pitch track_pitch pin_size size placed placed
  set x $start
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list [snap_to_track $x $offset $track_pitch] $y] \
      -pin_size $size -force_to_die_boundary
    lappend placed $name
    set x [expr {$x + $pitch}]
  }
  return $x
}

# north edge, west half from the west corner and east half towards the east corner
set west_groups [list [lane_ports scan_*] [lane_ports cfg_*] [lane_ports tap_*] [lane_ports rst_*]]
set east_groups [list [lane_ports err_*] [lane_ports ps_*]]
set clocks {clk_half clk_core clk_qtr}

# one pin pitch on both halves, a whole number of tracks, at least two
set corner 1.0
set group_gap 1.0
set clock_pitch 1.0
set half_span [expr {$die_width / 2 - $corner - 2 * $clock_pitch}]
set tracks {}
foreach groups [list $west_groups $east_groups] {
  set count 0
  foreach group $groups {
    incr count [llength $group]
  }
  set span [expr {$half_span - [llength $groups] * $group_gap}]
  lappend tracks [expr {int(floor($span / $track_pitch / $count))}]
}
set pitch [expr {max(2, [tcl::mathfunc::min {*}$tracks]) * $track_pitch}]
utl::info FLW 730 [format "lane pins: north edge pitch %.3f um" $pitch]

set x $corner
foreach group $west_groups {
  set x [expr {[place_row $group $x $pitch $die_height] + $group_gap}]
}

set x [expr {$die_width / 2 - $clock_pitch}]
place_row $clocks $x $clock_pitch $die_height

set width 0
foreach group $east_groups {
  set width [expr {$width + [llength $group] * $pitch + $group_gap}]
}
set x [expr {$die_width - $corner - $width}]
foreach group $east_groups {
  set x [expr {[place_row $group $x $pitch $die_height] + $group_gap}]
}

# south edge: playback at the centre, in bit order
set playback [concat pb_valid [lane_ports pb_data*] pb_ready]
set pitch [expr {4 * $track_pitch}]
set x [expr {$die_width / 2 - ([llength $playback] - 1) * $pitch / 2}]
place_row $playback $x $pitch 0

# every port has a place
foreach port [get_ports *] {
  if {[get_full_name $port] ni $placed} {
    utl::error FLW 731 "lane pins: [get_full_name $port] belongs to no interface"
  }
}
