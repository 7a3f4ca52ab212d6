# Top pins: playback under each lane, aligned with the lane's own pins;
# output east, AXI and resets west, clocks at the north centre, each lane's
# scan ports over that lane.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_w [expr {[$die xMax] / double($dbu)}]
set die_h [expr {[$die yMax] / double($dbu)}]

proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

# x of a lane pin's centre and its layer, in the top's coordinates
proc lane_pin {inst term_name} {
  set iterm [$inst findITerm $term_name]
  if {$iterm eq "NULL"} {
    utl::error FLW 511 "[$inst getName] has no pin $term_name"
  }
  set box [$iterm getBBox]
  set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] $layer]
}

# ports spread along one edge at a fixed pitch, centred on a point
proc place_group {names edge layer centre pitch} {
  set first [expr {$centre - ([llength $names] - 1) * $pitch / 2.0}]
  set index 0
  foreach name $names {
    set position [expr {$first + $index * $pitch}]
    switch $edge {
      south {set location [list $position 0]}
      north {set location [list $position $::meq_die_h]}
      west {set location [list 0 $position]}
      east {set location [list $::meq_die_w $position]}
    }
    # a pin is one track wide and runs 0.2 um into the die along its layer
    if {$edge in {east west}} {
      set size {0.2 0.024}
    } else {
      set size {0.024 0.2}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}
set ::meq_die_w $die_w
set ::meq_die_h $die_h

# playback: each lane's twelve ports straight under the lane's own pins
dict for {lane inst} $lanes {
  set pairs [list pb_valid "pb_valid\[$lane\]" pb_ready "pb_ready\[$lane\]"]
  for {set bit 0} {$bit < 10} {incr bit} {
    lappend pairs "pb_data\[$bit\]" "pb_data\[[expr {10 * $lane + $bit}]\]"
  }
  foreach {lane_term top_port} $pairs {
    lassign [lane_pin $inst $lane_term] x layer
    if {[$layer getDirection] ne "VERTICAL"} {
      set layer [[ord::get_db_tech] findLayer M5]
    }
    place_pin -pin_name $top_port -layer [$layer getName] -location [list $x 0] -pin_size {0.024 0.2} \
      -force_to_die_boundary
  }
}

# equalized output east, beside the band where the output registers stand
set sram_bottom $die_h
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set sram_bottom [expr {min($sram_bottom, [[$inst getBBox] yMin] / double($dbu))}]
  }
}
set eq_ports [port_names eq_*]
set eq_pitch 0.288
place_group $eq_ports east M4 [expr {$sram_bottom - 1.0 - [llength $eq_ports] * $eq_pitch / 2.0}] $eq_pitch

# AXI and resets west, below the preset SRAM
set west_ports [concat [port_names axi_*] [port_names rst_*]]
set west_pitch 0.288
place_group $west_ports west M4 [expr {$sram_bottom - 1.0 - [llength $west_ports] * $west_pitch / 2.0}] \
  $west_pitch

# clocks at the north centre with scan mode and enable beside them; each
# lane's scan ports at the north edge over that lane, so that a chain's wire
# to its lane crosses the SRAM row and the band but not the die (from the
# centre, the wires to lanes 0 and 7 ran 300 um and missed the functional
# budget, runs/top_route_1); the top's own chains just east of the centre
set centre [expr {$die_w / 2.0}]
set scan_pitch 0.432
place_group {scan_mode scan_clk clk_core div_sync scan_en} north M5 $centre $scan_pitch
dict for {lane inst} $lanes {
  set box [$inst getBBox]
  set lane_centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set names {}
  for {set bit 0} {$bit < 4} {incr bit} {
    set chain [expr {4 * $lane + $bit}]
    lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  place_group $names north M5 $lane_centre $scan_pitch
}
set top_chains {}
for {set chain 32} {$chain < 36} {incr chain} {
  lappend top_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_group $top_chains north M5 [expr {$centre + 6.0}] $scan_pitch

# every port must have a place
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" && [[$bterm getNet] getSigType] ni {POWER GROUND}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  utl::error FLW 512 "ports without a place: $unplaced"
}
