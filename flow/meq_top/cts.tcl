# Top clock trees after the tree builder (POST_CTS_TCL).
#
# 1. Each SRAM's clock pin, taken off by flow/meq_top/clock_trunks.tcl, gets
#    a buffer of its own beside it, fed from the input net of the nearest
#    leaf buffer of the clk_qtr register tree, so that it is clocked at the
#    arrival of the clk_qtr registers.
# 2. For each clock, the lanes' registers (arrival at the lane pin plus the
#    lane's own insertion delay, read from the lane's .insertion files) and
#    the top's registers are brought to one arrival at the slow corner: the
#    estimate's target of 500 ps (below), or the latest branch if that is later. Delay
#    buffers go in at the root of each branch, behind the trunk's root buffer
#    and behind the register tree's buffer.
# 3. The constraints are read again, so that the port budgets count from the
#    built tree, and timing is repaired.
source flow/common/clock_latency.tcl
source flow/common/clock_tools.tcl
source flow/common/clock_hold.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clocks {clk_core clk_half clk_qtr}
# The branches are balanced on placement estimates with M5's resistance.
# Routed, the lanes' registers came 21 ps later than that estimate (541.1 ps
# mean at SS against 520), the leaf nets of the top's trees about 20 ps later,
# and branches whose spines the router pushed onto M2 and M3 around
# violations 45 to 60 ps later (runs/flat_top_1, runs/top_route_1). The
# estimate's target is therefore 20 ps under the design target of 520 ps.
set target_ps 500.0
set pad_cell BUFx4_ASAP7_75t_L

proc ::um_of {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc ::box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the lane's mean insertion delay per clock and corner
set lane_insertion {}
foreach corner {slow fast} {
  set name LANE_INSERTION_[string toupper $corner]
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    utl::error FLW 811 "clock balance: no lane insertion file for the $corner corner ($name)"
  }
  set stream [open $::env($name)]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*(#|$)} $line]} continue
    if {![regexp {^(clk_\w+) ([0-9.]+)$} $line -> clock time]} {
      utl::error FLW 812 "clock balance: unread line in $::env($name): $line"
    }
    dict set lane_insertion $clock $corner $time
  }
  close $stream
}
foreach clock $clocks {
  foreach corner {slow fast} {
    if {![dict exists $lane_insertion $clock $corner]} {
      utl::error FLW 813 "clock balance: no lane insertion for $clock at the $corner corner"
    }
  }
}

# 1. SRAM clock pins on the clk_qtr register tree
set leaf_buffers {}
proc ::collect_leaves {net} {
  upvar 1 leaf_buffers leaf_buffers
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|CKBUF)} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      # the tree builder's dummy loads are buffers without an output net
      if {$output eq "NULL"} continue
      set below_registers 0
      foreach load [$output getITerms] {
        if {![$load isOutputSignal] && ![regexp {^(BUF|CKBUF)} [[[$load getInst] getMaster] getName]]} {
          set below_registers 1
        }
      }
      if {$below_registers} {
        lappend leaf_buffers $inst
      }
      collect_leaves $output
    }
  }
}
collect_leaves [$block findNet clk_qtr_regs]
if {![llength $leaf_buffers]} {
  utl::error FLW 814 "clock balance: the clk_qtr register tree has no leaf buffers"
}
set srams 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  set pin [$inst findITerm clk]
  if {[$pin getNet] ne "NULL"} {
    utl::error FLW 815 "clock balance: [$inst getName]/clk is still connected"
  }
  lassign [box_centre [$pin getBBox]] px py
  set nearest ""
  foreach leaf $leaf_buffers {
    lassign [$leaf getLocation] lx ly
    set distance [expr {abs($lx - $px) + abs($ly - $py)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  set name "[string map {/ _ . _} [$inst getName]]_clk"
  set buffer [odb::dbInst_create $block [$nearest getMaster] ${name}_buf]
  $buffer setLocation $px $py
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  utl::info FLW 816 [format "clock balance: %s clocked beside leaf %s, %.1f um away" [$inst getName] \
    [$nearest getName] [um_of $best]]
  incr srams
}
global_connect
detailed_placement

# propagated clocks
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

# 2. balance the lanes' and the top's registers of each clock
# Registers behind the divided clocks' gates see clk_core too; they count
# only with their generated clock.
proc ::top_register_pins {clock} {
  set others {}
  if {![get_property [get_clocks $clock] is_generated]} {
    foreach other [all_clocks] {
      if {[get_property $other is_generated]} {
        foreach pin [all_registers -clock $other -clock_pins -edge_triggered] {
          dict set others [get_full_name $pin] 1
        }
      }
    }
  }
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set name [get_full_name $pin]
    if {[dict exists $others $name]} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] getType] eq "CORE"} {
      lappend pins $name
    }
  }
  return $pins
}

proc ::arrival_text {arrival} {
  return [join [lmap {corner value} $arrival {format "%s %.1f ps" $corner $value}] ", "]
}

# {corner mean} over a list of pins
proc ::mean_latency {pins} {
  set sums {}
  dict for {pin corners} [pin_latencies $pins] {
    if {![dict exists $corners slow] || ![dict exists $corners fast]} {
      utl::error FLW 823 "clock balance: no propagated clock arrival at $pin for both corners"
    }
    dict for {corner time} $corners {
      dict lappend sums $corner $time
    }
  }
  return [dict map {corner times} $sums {expr {[tcl::mathop::+ {*}$times] / [llength $times]}}]
}

# With both corners in one session, a generated clock's source latency up to
# its gate mixes the corners, while the network below the gate is timed
# right. Each branch is therefore measured from its own gate's output, and
# the three gates, alike in cell and load, share clk_core's source latency.
set gate_pins {}
foreach clock $clocks {
  # clock_gate_output comes with the constraints
  set branch [string range $clock 4 end]
  dict set gate_pins $clock [get_full_name [clock_gate_output u_cg_$branch]]
}
set source [mean_latency [list [dict get $gate_pins clk_core]]]
utl::info FLW 825 "clock balance: source latency at the clk_core gate [arrival_text $source]"

# a delay buffer right ahead of a branch's first buffer, so that it drives
# that buffer's input alone
proc ::add_delay_buffer {inst_name cell name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  lassign [$inst getLocation] x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set buffer [insert_buffer -load_pins [get_pins $inst_name/A] -buffer_cell $cell \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name -net_name $name]
  set buffer_inst [sta::sta_to_db_inst $buffer]
  [[$buffer_inst findITerm Y] getNet] setSigType CLOCK
  return [$buffer_inst getName]
}

# branch: {first_buffer probe offset}: delay buffers go ahead of the branch's
# first buffer; the probe pin's arrival plus offset is the branch's register
# arrival
set branches {}
foreach clock $clocks {
  set gate_time [mean_latency [list [dict get $gate_pins $clock]]]
  set lane_pins [lmap lane {0 1 2 3 4 5 6 7} {string cat u_lane$lane/$clock}]
  set lane_mean [mean_latency $lane_pins]
  set probe [lindex $lane_pins 0]
  set probe_time [mean_latency [list $probe]]
  set offset [dict map {corner time} $lane_mean {
    expr {$time - [dict get $probe_time $corner] + [dict get $lane_insertion $clock $corner] \
      - [dict get $gate_time $corner] + [dict get $source $corner]}
  }]
  dict set branches "$clock lanes" [list ${clock}_trunk_buf $probe $offset]

  # the top's registers, a branch for each column tap of the spine, over
  # the lanes and in the SRAM channels (flow/meq_top/clock_trunks.tcl); delay
  # buffers go ahead of the tap
  set column_nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[regexp "^${clock}_regs_(\\d+)\$" [$net getName]]} {
      lappend column_nets [$net getName]
    }
  }
  set columns 0
  foreach net_name [lsort -dictionary $column_nets] {
    regexp {(\d+)$} $net_name -> column
    set net [[ord::get_db_block] findNet $net_name]
    set pins [tree_sinks $net]
    if {![llength $pins]} {
      utl::error FLW 817 "clock balance: no registers below ${clock}_regs_$column"
    }
    set top_mean [mean_latency $pins]
    set probe [lindex $pins 0]
    set probe_time [mean_latency [list $probe]]
    set offset [dict map {corner time} $top_mean {
      expr {$time - [dict get $probe_time $corner] - [dict get $gate_time $corner] + [dict get $source $corner]}
    }]
    dict set branches "$clock top $column" [list ${clock}_regs_${column}_buf $probe $offset]
    incr columns
  }
  if {!$columns} {
    utl::error FLW 826 "clock balance: no column taps on $clock"
  }
}

# the clk_core gate's enable register, on a branch of its own from the root
# (flow/meq_top/clock_trunks.tcl); clk_core is no generated clock, so its
# arrival needs no offset
set enable_sinks [tree_sinks [[ord::get_db_block] findNet clk_core_enable]]
if {[llength $enable_sinks] != 1} {
  utl::error FLW 827 "clock balance: clk_core_enable reaches [llength $enable_sinks] registers, not 1"
}
dict set branches "clk_core enable" [list clk_core_enable_buf [lindex $enable_sinks 0] {slow 0.0 fast 0.0}]

# {corner ps} of a branch's register arrival
proc ::branch_arrival {branch} {
  lassign $branch first probe offset
  set time [mean_latency [list $probe]]
  return [dict map {corner value} $time {expr {$value + [dict get $offset $corner]}}]
}


set target $target_ps
dict for {label branch} $branches {
  set arrival [branch_arrival $branch]
  utl::info FLW 818 "clock balance $label before: [arrival_text $arrival]"
  set target [expr {max($target, [dict get $arrival slow])}]
}
utl::info FLW 819 [format "clock balance: register arrival target %.1f ps at the slow corner" $target]

# The first delay buffer of a branch measures the step; the rest that bring
# the branch nearest the target go in together, and single buffers then
# settle the count.
dict for {label branch} $branches {
  set first [lindex $branch 0]
  set prefix [string map {" " _} $label]_delay
  set names {}
  set arrival [branch_arrival $branch]
  if {[dict get $arrival slow] < $target} {
    lappend names [add_delay_buffer $first $pad_cell ${prefix}_[llength $names]]
    estimate_parasitics -placement
    set padded [branch_arrival $branch]
    set step [expr {[dict get $padded slow] - [dict get $arrival slow]}]
    set more [expr {$step > 0 ? int(round(($target - [dict get $padded slow]) / $step)) : 0}]
    for {set index 0} {$index < $more && [llength $names] < 40} {incr index} {
      lappend names [add_delay_buffer $first $pad_cell ${prefix}_[llength $names]]
    }
    estimate_parasitics -placement
    set arrival [branch_arrival $branch]
    # one more while it brings the branch nearer, else one fewer while that does
    while {[llength $names] < 40} {
      set name [add_delay_buffer $first $pad_cell ${prefix}_[llength $names]]
      estimate_parasitics -placement
      set padded [branch_arrival $branch]
      if {abs([dict get $padded slow] - $target) >= abs([dict get $arrival slow] - $target)} {
        remove_clock_buffer $name
        estimate_parasitics -placement
        break
      }
      lappend names $name
      set arrival $padded
    }
    while {[llength $names]} {
      set name [lindex $names end]
      remove_clock_buffer $name
      estimate_parasitics -placement
      set padded [branch_arrival $branch]
      if {abs([dict get $padded slow] - $target) >= abs([dict get $arrival slow] - $target)} {
        lset names end [add_delay_buffer $first $pad_cell $name]
        estimate_parasitics -placement
        break
      }
      set names [lrange $names 0 end-1]
      set arrival $padded
    }
  }
  utl::info FLW 820 "clock balance $label: [llength $names] x $pad_cell, [arrival_text $arrival]"
}

detailed_placement
estimate_parasitics -placement

# insertion delay of each clock's top registers after balancing
foreach clock $clocks {
  set latency [pin_latencies [top_register_pins $clock]]
  set times {}
  dict for {pin corners} $latency {
    dict for {corner time} $corners {
      dict lappend times $corner $time
    }
  }
  dict for {corner values} $times {
    utl::info FLW 821 [format "clock %s top registers %s: insertion %.1f to %.1f ps, mean %.1f ps" $clock \
      $corner [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
  }
  utl::info FLW 822 "clock $clock lane registers: [arrival_text [branch_arrival [dict get $branches "$clock lanes"]]]"
}

# span of the leaf nets (clock nets that reach registers): half the
# perimeter of their pins' box
set spans {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set leaf 0
  set box {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && ![regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]] \
        && ![[$inst getMaster] isBlock]} {
      set leaf 1
    }
    lassign [box_centre [$inst getBBox]] x y
    lappend box $x $y
  }
  if {!$leaf} continue
  set xs [lmap {x y} $box {set x}]
  set ys [lmap {x y} $box {set y}]
  lappend spans [list [um_of [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]] [$net getName]]
}
set spans [lsort -real -decreasing -index 0 $spans]
utl::info FLW 828 [format "clock leaves: %d nets, widest %.1f um (%s), %d over 30 um" [llength $spans] \
  [lindex $spans 0 0] [lindex $spans 0 1] [llength [lmap item $spans {expr {[lindex $item 0] > 30 ? 1 : [continue]}}]]]

# port budgets from the balanced tree, then setup repair with both corners,
# bounded in iterations; hold is repaired next, a corner a session
# (flow/common/hold_repair.tcl), since with both corners loaded the divided
# clocks get the slow corner's latency up to their gates at the fast corner too
read_sdc $::env(TOP_SDC)
hold_clock_tree 1
repair_timing_helper -setup -max_iterations 300
detailed_placement
hold_clock_tree 0
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
