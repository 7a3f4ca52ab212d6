# Repeaters of the buses that the top broadcasts to all eight lanes, placed
# by rule after placement and ahead of the clock tree.
#
# The tap, error and configuration buses, the three lane resets and the two
# scan controls leave their registers (or ports) once and reach the same pin
# of every lane, across the 600 um band. Left to repair, a bit was a single
# INVx4 driving the eight lanes over 655 um (533 ps of slew at SS,
# runs/signoff_top_3), and its neighbours got trees of the placer's buffers of
# every shape. Each bit gets the same structure instead: one buffer for each
# pair of lanes, centred between the pair's two pins just above the lane row,
# driving the pair's pins and the next pair's buffer, so that no net is longer
# than one pair pitch (147 um) plus a pin's reach. The chain starts at the pair
# nearest the bit's source and runs outwards in both directions.
#
# Steps for each broadcast pin:
#   1. from each lane's pin, go upstream through the buffers that placement
#      added (place*, wire*, rebuffer*, split*) to the first other driver, the
#      source; all eight lanes must reach the same source;
#   2. disconnect the eight lane pins, and remove the placement buffers that
#      are left without a load;
#   3. add the four pair buffers (instance bcast_<pin>_p<k>_buf, output net
#      bcast_<pin>_p<k>) and join them as above.
# The new cells are legalized with the rest, and join the supplies.

namespace eval meq_bus {
  # lane input pins that every lane shares
  variable pin_pattern {^(rst_(core|half|qtr)_n|err_valid|err_data\[\d+\]|cfg_we|cfg_addr\[\d+\]|cfg_wdata\[\d+\]|tap_addr\[\d+\]|tap_wdata\[\d+\]|tap_snap|scan_mode|scan_en)$}
  variable cell BUFx4_ASAP7_75t_R
  # The lane resets reach the reset registers of every lane in one cycle of
  # their clock, and the lanes' views give those pins a setup time for one
  # input slew only: their buffers are stronger, so that the slew at every
  # lane pin stays low (runs/flat_top_5 missed 17.5 ps at SS behind BUFx4).
  variable reset_pattern {^rst_(core|half|qtr)_n$}
  variable reset_cell BUFx12f_ASAP7_75t_R
  # instances added by placement's repair, which the structure replaces
  variable repair_pattern {^(place|wire|rebuffer|split)\d+$}
  # the buffers' row, just above the lane row (um)
  variable row_offset 1.0
}

proc meq_bus::lanes {block} {
  set lanes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "meq_lane"} {
      lappend lanes $inst
    }
  }
  set lanes [lsort -command {apply {{a b} {
    expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
  }}} $lanes]
  if {[llength $lanes] != 8} {
    utl::error FLW 870 "bus repeaters: expected 8 meq_lane instances, found [llength $lanes]"
  }
  return $lanes
}

proc meq_bus::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc meq_bus::is_repair_buffer {inst} {
  variable repair_pattern
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] && [regexp $repair_pattern [$inst getName]]}]
}

# the net that feeds a lane pin's chain of placement buffers
proc meq_bus::source_net {iterm} {
  set net [$iterm getNet]
  while {1} {
    set drive [driver $net]
    if {$drive eq "" || ![is_repair_buffer [$drive getInst]]} {
      return $net
    }
    set net [[[$drive getInst] findITerm A] getNet]
  }
}

# remove placement buffers whose outputs drive nothing, upstream from a net
proc meq_bus::remove_unloaded {net} {
  while {$net ne "NULL"} {
    set drive [driver $net]
    if {$drive eq "" || ![is_repair_buffer [$drive getInst]]} return
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} return
    set inst [$drive getInst]
    set upstream [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr ::meq_bus::removed
    set net $upstream
  }
}

# centre (dbu) of a pin's shapes
proc meq_bus::pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc meq_bus::net_centre_x {net} {
  set drive [driver $net]
  if {$drive ne ""} {
    return [lindex [pin_centre $drive] 0]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  utl::error FLW 871 "bus repeaters: net [$net getName] has no driver"
}

proc meq_bus::master {name} {
  set lib_cell [[ord::get_db] findMaster $name]
  if {$lib_cell eq "NULL"} {
    utl::error FLW 872 "bus repeaters: no cell $name"
  }
  return $lib_cell
}

proc meq_bus::build {} {
  variable pin_pattern
  variable cell
  variable reset_pattern
  variable reset_cell
  variable row_offset
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set lanes [lanes $block]
  set row_top [[[lindex $lanes 0] getBBox] yMax]
  set y [expr {$row_top + int($row_offset * $dbu)}]

  set names {}
  foreach mterm [[[lindex $lanes 0] getMaster] getMTerms] {
    if {[$mterm getIoType] ne "INPUT"} continue
    if {[regexp $pin_pattern [$mterm getName]]} {
      lappend names [$mterm getName]
    }
  }
  set names [lsort -dictionary $names]
  set ::meq_bus::removed 0
  set added 0
  foreach name $names {
    set pins [lmap lane $lanes {$lane findITerm $name}]
    set sources [lsort -unique [lmap pin $pins {[source_net $pin] getName}]]
    if {[llength $sources] != 1} {
      utl::error FLW 873 "bus repeaters: lane pins $name reach [llength $sources] sources: [join $sources {, }]"
    }
    set source [$block findNet [lindex $sources 0]]
    # the lane pins leave their nets; buffers left without a load go
    foreach pin $pins {
      set old [$pin getNet]
      $pin disconnect
      remove_unloaded $old
    }
    # one buffer between the pins of each pair, the chain from the pair
    # nearest the source
    set lib_cell [master [expr {[regexp $reset_pattern $name] ? $reset_cell : $cell}]]
    regsub -all {[\[\]]} $name _ base
    set base [string trimright $base _]
    set buffers {}
    set nets {}
    for {set pair 0} {$pair < 4} {incr pair} {
      set left [lindex [pin_centre [lindex $pins [expr {2 * $pair}]]] 0]
      set right [lindex [pin_centre [lindex $pins [expr {2 * $pair + 1}]]] 0]
      set x [expr {($left + $right) / 2}]
      set inst [odb::dbInst_create $block $lib_cell bcast_${base}_p${pair}_buf]
      $inst setLocation [expr {$x - [$lib_cell getWidth] / 2}] $y
      $inst setOrient R0
      $inst setPlacementStatus PLACED
      set net [odb::dbNet_create $block bcast_${base}_p${pair}]
      $net setSigType SIGNAL
      [$inst findITerm Y] connect $net
      [lindex $pins [expr {2 * $pair}]] connect $net
      [lindex $pins [expr {2 * $pair + 1}]] connect $net
      lappend buffers [list $inst $x]
      lappend nets $net
      incr added
    }
    set source_x [net_centre_x $source]
    set entry 0
    for {set pair 1} {$pair < 4} {incr pair} {
      if {abs([lindex $buffers $pair 1] - $source_x) < abs([lindex $buffers $entry 1] - $source_x)} {
        set entry $pair
      }
    }
    [[lindex $buffers $entry 0] findITerm A] connect $source
    for {set pair [expr {$entry - 1}]} {$pair >= 0} {incr pair -1} {
      [[lindex $buffers $pair 0] findITerm A] connect [lindex $nets [expr {$pair + 1}]]
    }
    for {set pair [expr {$entry + 1}]} {$pair < 4} {incr pair} {
      [[lindex $buffers $pair 0] findITerm A] connect [lindex $nets [expr {$pair - 1}]]
    }
  }
  utl::info FLW 874 "bus repeaters: [llength $names] broadcast lane pins, $added pair buffers added,\
 $::meq_bus::removed placement buffers removed"
  return [llength $names]
}

meq_bus::build
global_connect
detailed_placement
check_placement -verbose
