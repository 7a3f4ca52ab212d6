# Global routes of the top's clock tree ahead of every other net.
#
# The trunks and spines run east and west along the band above the lane row
# (flow/meq_top/clock_trunks.tcl). Routed together with every other net, the
# global router took their east halves around the band's crowded east end,
# where the record SRAMs' channels open: clk_core_trunk_1 took 327.8 um of
# guide where the west half took 184.1 um, up to the SRAM row and the north
# channel, and the lanes behind it got their clock 111 to 130 ps after the
# lanes of the west half (runs/top_route_2's tree, routed globally again in
# scratch runs). Routed alone, the same net takes its straight 147 um; routed
# ahead of the others as below, 149.3 um (west half 152.2 um), and the four
# pairs of lanes of each clock got their registers' clock within 5 ps of each
# other before any delay buffer (scratch run of flow/meq_top/clock_balance_grt.tcl
# on that tree).
#
# meq_clock_routes_first routes the design again in three incremental steps:
# every net is taken off its load pins (its route goes), the clock nets above
# the leaves get their pins back and are routed on the empty die, and then
# every other net gets its pins back and is routed around them. The cells
# on those clock nets are then LOCKED in place, so that later legalization
# cannot move them and route their nets again amid the others.
# The global router routes a net again only when its pins move
# (a disconnect and connect of the same pin leaves its route as it was).

# Clock nets on M5 to M7, where the tree's estimates put them. With the
# platform's M4 and up, parts of the trunks went onto M2 to M4, and the
# latest pair of lanes got its registers' clock at 636.7 ps at the slow
# corner; on M5 to M7, at 603.1 ps (scratch runs as above).
set_routing_layers -clock M5-M7

# The upper clock nets are routed at twice the minimum spacing, at the
# minimum width (non-default rule meq_clock_space). At minimum spacing the
# detailed router put signal wires beside the trunks: in runs/make_signoff_3,
# 60 to 78% of the trunks' extracted capacitance was coupling, and a second
# detailed route of the same guides (the ECO stage's) took 26 fF of signal
# neighbours off clk_half_trunk (bcast_tap_wdata_41_p1 alone 12.9 fF), with
# the trunk's resistance unchanged to the ohm, so clk_half reached every
# lane 15 to 17 ps earlier and the lanes' clock budget was lost.
proc ::meq_clock_space_rule {} {
  set block [ord::get_db_block]
  set rule [$block findNonDefaultRule meq_clock_space]
  if {$rule eq "NULL"} {
    create_ndr -name meq_clock_space -spacing *2 -width *1
    set rule [$block findNonDefaultRule meq_clock_space]
  }
  return $rule
}

# a clock net that drives only buffers, inverters, clock gates and lane
# clock pins: the trunks, spines and the upper levels of the register trees
proc ::meq_upper_clock_net {net} {
  if {[$net getSigType] ne "CLOCK"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master getName] eq "meq_lane"} continue
    if {[regexp {^(BUF|INV|CKINV|ICG)} [$master getName]]} continue
    return 0
  }
  return 1
}

proc ::meq_clock_routes_first {} {
  set block [ord::get_db_block]
  set upper {}
  set others {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[meq_upper_clock_net $net]} {
      lappend upper $net
    } else {
      lappend others $net
    }
  }
  # the upper clock nets keep their spacing rule through every later route
  set rule [meq_clock_space_rule]
  foreach net $upper {
    $net setNonDefaultRule $rule
  }
  # every net off its load pins
  global_route -start_incremental
  set held {}
  foreach net [concat $upper $others] {
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
    foreach iterm $loads {
      $iterm disconnect
    }
    dict set held [$net getName] $loads
  }
  global_route -end_incremental -allow_congestion
  # the upper clock nets back, on the empty die, then every other net
  foreach group [list $upper $others] {
    global_route -start_incremental
    foreach net $group {
      foreach iterm [dict get $held [$net getName]] {
        $iterm connect $net
      }
    }
    global_route -end_incremental -allow_congestion
  }
  set locked 0
  foreach net $upper {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        incr locked
      }
    }
  }
  utl::info FLW 860 "clock routes first: [llength $upper] clock nets above the leaves routed ahead of\
    [llength $others] other nets, at the spacing of rule [$rule getName]; $locked of their cells locked"
}
