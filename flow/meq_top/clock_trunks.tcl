# Top clock structure ahead of the tree builder.
#
# The clock generator's three gates (u_clkgen, branches u_cg_core, u_cg_half
# and u_cg_qtr) drive the whole top. Each gate's output is split here into:
#   - a buffer beside the gate that drives both branches below;
#   - a trunk to the eight lanes' clock pins: a binary tree of BUFx12 along
#     the band above the lane row's pin strip, with its root over the row's centre, so
#     that every lane pin sits behind three buffers and equal wire lengths;
#   - a spine from a buffer at the gate (CLOCK_regs) to a tap in each of
#     eight columns of the top's own registers (CLOCK_regs_0 to _7): the tree
#     builder builds only the column nets (CTS_ARGS -clk_nets);
#   - the SRAMs' clock pins (clk_qtr), taken off before the builder and hung
#     on the clk_qtr register tree after it (flow/meq_top/cts.tcl), so that
#     the builder does not put them on a macro tree of their own.
# Clock wires are estimated at M5's resistance, where the trees are routed.
#
# The broadcast buses' repeaters go in first (flow/meq_top/bus_repeaters.tcl),
# so that their cells have places before the trunks are laid out.

source flow/meq_top/bus_repeaters.tcl

set_wire_rc -clock -layer M5

source flow/meq_top/outline.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# The gates and trunks are in SLVT: at the slow corner the lanes' register
# arrival came down from 538.5 to 485.9 ps (clk_core, runs/top_cts_2), under
# the 520 ps target, with the lanes' own 228 to 239 ps included.
set gate_cell ICGx3_ASAP7_75t_SL
set trunk_cell BUFx12f_ASAP7_75t_SL
set root_cell BUFx24_ASAP7_75t_SL

proc ::um_of {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# a clock buffer of master cell_name at x y (um), from net input_net to a new
# net called name; the buffer is name_buf, since a netlist cannot give a net
# and an instance one name
proc ::place_clock_buffer {cell_name name x y input_net} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $cell_name]
  if {$master eq "NULL"} {
    utl::error FLW 801 "clock trunk: no master $cell_name"
  }
  set inst [odb::dbInst_create $block $master ${name}_buf]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output
  return $output
}

# the gate output of each branch
set gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {[regexp {u_clkgen[./]u_cg_(core|half|qtr)[./]} [$inst getName] -> branch]} {
    dict set gates clk_$branch $inst
  }
}
if {[lsort [dict keys $gates]] ne {clk_core clk_half clk_qtr}} {
  utl::error FLW 802 "clock trunk: expected the three clock generator gates, found [dict keys $gates]"
}

# The clk_core gate's enable register (u_clkgen/u_core_en) is clocked from
# the root, ahead of the gates, since behind its own gate it could not open
# that gate again. It is a clk_core register like any other, so it gets a
# branch of its own: a buffer beside it takes its clock pin off the root net,
# and the clock-tree hook after the builder brings that branch to the
# registers' arrival with delay buffers ahead of the buffer
# (flow/meq_top/cts.tcl). Left on the root, it was clocked at 88.5 ps against
# 522.8 to 637.9 ps for the other clk_core registers (runs/flat_top_1).
set root_net [[[dict get $gates clk_core] findITerm CLK] getNet]
set root_registers {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} continue
  lappend root_registers $iterm
}
if {[llength $root_registers] != 1} {
  utl::error FLW 809 "clock trunk: expected one register on the clock root [$root_net getName],\
    found [llength $root_registers]"
}
set enable_pin [lindex $root_registers 0]
set enable_box [[$enable_pin getInst] getBBox]
set enable_net [place_clock_buffer BUFx4_ASAP7_75t_L clk_core_enable [um_of [$enable_box xMin]] \
  [um_of [$enable_box yMin]] $root_net]
$enable_pin disconnect
$enable_pin connect $enable_net
utl::info FLW 810 "clock trunk: [[$enable_pin getInst] getName] clocked behind clk_core_enable_buf"

# lanes by index, and the band above the lane row
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "meq_lane" && [regexp {^u_lane(\d)$} [$inst getName] -> index]} {
    dict set lanes $index $inst
  }
}
if {[lsort -integer [dict keys $lanes]] ne {0 1 2 3 4 5 6 7}} {
  utl::error FLW 803 "clock trunk: expected lanes 0 to 7, found [dict keys $lanes]"
}
set lane_top [um_of [[[dict get $lanes 0] getBBox] yMax]]

# The record SRAMs stand in pairs, face to face across a channel, and the
# record's write stage sits in those channels. A column of lane width held
# the registers of two channels, and the tree's leaves crossed the SRAMs
# between them: 40 um nets and a clock slew of 121 ps at TT on 25 clock pins
# of the write stage (runs/signoff_top_2). Registers in a channel between two
# SRAMs (a gap of at most twice the floorplan's SRAM channel) therefore get a
# tap of their own. Channels as {x0 y0 x1 y1} in um, west to east.
set sram_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set box [$inst getBBox]
    lappend sram_boxes [list [um_of [$box xMin]] [um_of [$box yMin]] [um_of [$box xMax]] [um_of [$box yMax]]]
  }
}
set sram_boxes [lsort -real -index 0 $sram_boxes]
set channels {}
foreach west [lrange $sram_boxes 0 end-1] east [lrange $sram_boxes 1 end] {
  set gap [expr {[lindex $east 0] - [lindex $west 2]}]
  if {$gap > 0.0 && $gap <= 2 * $meq_outline::sram_channel} {
    lappend channels [list [lindex $west 2] [expr {max([lindex $west 1], [lindex $east 1])}] \
      [lindex $east 0] [expr {min([lindex $west 3], [lindex $east 3])}]]
  }
}
utl::info FLW 831 "clock trunk: [llength $channels] SRAM channels get taps of their own"

# the channel a point (um) lies in, or -1
proc ::channel_of {channels x y} {
  set index 0
  foreach channel $channels {
    lassign $channel x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return $index
    }
    incr index
  }
  return -1
}
set lane_x0 [um_of [[[dict get $lanes 0] getBBox] xMin]]
set lane_pitch [expr {[um_of [[[dict get $lanes 1] getBBox] xMin]] - $lane_x0}]
set ::meq_register_nets {}

set index 0
dict for {clock gate} $gates {
  set gate_net [[$gate findITerm GCLK] getNet]
  set gate_box [$gate getBBox]
  set gate_x [um_of [expr {([$gate_box xMin] + [$gate_box xMax]) / 2}]]
  set gate_y [um_of [expr {([$gate_box yMin] + [$gate_box yMax]) / 2}]]

  # sort the gate's loads
  set lane_pins {}
  set others {}
  foreach iterm [$gate_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master getName] eq "meq_lane"} {
      if {[[$iterm getMTerm] getName] ne $clock} {
        utl::error FLW 804 "clock trunk: $clock reaches lane pin [[$iterm getMTerm] getName]"
      }
      regexp {^u_lane(\d)$} [[$iterm getInst] getName] -> lane
      dict set lane_pins $lane $iterm
    } elseif {[$master getName] eq "fakeram_256x64"} {
      # hung on the register tree after the builder
      $iterm disconnect
    } else {
      lappend others $iterm
    }
  }
  if {[dict size $lane_pins] != 8} {
    utl::error FLW 805 "clock trunk: $clock reaches [dict size $lane_pins] lane pins, not 8"
  }

  # x of each lane pin
  set pin_x {}
  foreach lane {0 1 2 3 4 5 6 7} {
    set box [[dict get $lane_pins $lane] getBBox]
    dict set pin_x $lane [um_of [expr {([$box xMin] + [$box xMax]) / 2}]]
  }

  # The RTL's gate is the kit's ICGx1: it becomes an ICGx3 of the same
  # function, and a buffer beside it takes the trunk's and the register
  # tree's loads.
  set master [[ord::get_db] findMaster $gate_cell]
  if {$master eq "NULL"} {
    utl::error FLW 807 "clock trunk: no master $gate_cell"
  }
  $gate swapMaster $master
  set branch_net [place_clock_buffer $trunk_cell ${clock}_gate $gate_x $gate_y $gate_net]

  # trunk: root over the row's centre, then the centres of four lanes, then
  # of two; each level a little higher in the band for each clock
  set y [expr {$lane_top + $meq_outline::pin_strip + 0.8 + 1.6 * $index}]
  set mean [expr {([dict get $pin_x 3] + [dict get $pin_x 4]) / 2}]
  set root_net [place_clock_buffer $root_cell ${clock}_trunk $mean $y $branch_net]
  foreach group {0 1} {
    set x [expr {([dict get $pin_x [expr {4 * $group + 1}]] + [dict get $pin_x [expr {4 * $group + 2}]]) / 2}]
    set group_net [place_clock_buffer $trunk_cell ${clock}_trunk_$group $x $y $root_net]
    foreach pair {0 1} {
      set first [expr {4 * $group + 2 * $pair}]
      set x [expr {([dict get $pin_x $first] + [dict get $pin_x [expr {$first + 1}]]) / 2}]
      set pair_net [place_clock_buffer $trunk_cell ${clock}_trunk_${group}_$pair $x $y $group_net]
      foreach lane [list $first [expr {$first + 1}]] {
        set iterm [dict get $lane_pins $lane]
        $iterm disconnect
        $iterm connect $pair_net
      }
    }
  }

  # The top's own registers lie along the band and the SRAM row, 600 um long
  # and 60 um high; one tree over all of them left leaves 120 um from their
  # parents, and the long-wire buffers that repair put there spread the
  # arrivals over 120 ps at the fast corner (runs/top_cts_2). They are split
  # into eight columns, one over each lane, and reached by a spine of equal
  # depth: a buffer at the gate, a root over the row's centre, one buffer for
  # each half of the row and a tap at the centre of each column's registers.
  # The builder then builds a compact tree below each tap, and the clock-tree
  # hook after it brings the columns to one arrival.
  set regs_net [place_clock_buffer $trunk_cell ${clock}_regs $gate_x $gate_y $branch_net]
  # columns 0 to 7 over the lanes; the SRAM channels are columns 8 and up
  set columns {}
  foreach iterm $others {
    set box [$iterm getBBox]
    set x [um_of [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y_sink [um_of [expr {([$box yMin] + [$box yMax]) / 2}]]
    set channel [channel_of $channels $x $y_sink]
    if {$channel >= 0} {
      set column [expr {8 + $channel}]
    } else {
      set column [expr {int(floor(($x - $lane_x0) / $lane_pitch))}]
      set column [expr {min(7, max(0, $column))}]
    }
    dict lappend columns $column [list $iterm $x $y_sink]
  }
  set spine_y [expr {$lane_top + $meq_outline::pin_strip + 5.6 + 1.6 * $index}]
  set spine_net [place_clock_buffer $root_cell ${clock}_spine $mean $spine_y $regs_net]
  set taps 0
  set half_nets {}
  foreach half {0 1} {
    set x [expr {([dict get $pin_x [expr {4 * $half + 1}]] + [dict get $pin_x [expr {4 * $half + 2}]]) / 2}]
    dict set half_nets $half [place_clock_buffer $trunk_cell ${clock}_spine_$half $x $spine_y $spine_net]
  }
  # each column and channel from the half of the row it lies in
  foreach column [lsort -integer [dict keys $columns]] {
    if {$column < 8} {
      set half [expr {$column / 4}]
    } else {
      lassign [lindex $channels [expr {$column - 8}]] x0 y0 x1 y1
      set half [expr {($x0 + $x1) / 2 < $mean ? 0 : 1}]
    }
    set half_net [dict get $half_nets $half]
    set sinks [dict get $columns $column]
    set cx [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / [llength $sinks]}]
    set cy [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 2}]] / [llength $sinks]}]
    set tap_net [place_clock_buffer $trunk_cell ${clock}_regs_$column $cx $cy $half_net]
    foreach sink $sinks {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $tap_net
    }
    lappend ::meq_register_nets ${clock}_regs_$column
    incr taps
  }
  utl::info FLW 806 [format "clock trunk %s: root at %.1f %.1f um, 8 lane pins; %d top sinks in %d columns" \
    $clock $mean $y [llength $others] $taps]
  incr index
}

# the builder builds the column nets only (CTS_ARGS carries the rest)
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$::meq_register_nets}"
utl::info FLW 808 "clock trunk: [llength $::meq_register_nets] register nets for the tree builder"

global_connect
