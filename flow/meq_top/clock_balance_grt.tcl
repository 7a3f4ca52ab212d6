# Top clock balance again at global routing, with the global routes'
# parasitics (sourced by flow/meq_top/clock_balance_session.tcl).
#
# The tree step (flow/meq_top/cts.tcl) balances the branches on placement
# estimates. Routed, the branches came apart: the top's clk_core registers
# 80 ps after the estimate, lanes 4 to 7 64 ps after lanes 0 to 3, and a port
# register 69 ps before the others (runs/flat_top_2, runs/signoff_top_2).
# The clock nets are now routed ahead of the others
# (flow/meq_top/clock_routes.tcl), and the balance is made again on their
# global routes:
#   1. the tree step's delay buffers come out;
#   2. every branch's register arrival is measured at the slow corner: each
#      pair of lanes behind a trunk buffer (lane pin arrival plus the lane's
#      own insertion delay), each column and channel tap of the top's
#      registers, and the clk_core gate's enable register;
#   3. each branch gets delay buffers up to a common target, the design
#      target of 520 ps or later if a branch can't reach it: buffers that
#      all members of a group need go ahead of the group's buffer (the
#      trunk's root, the spine's root), the rest ahead of the member's own
#      buffer. The lanes' divided-clock branches are not brought to the
#      target: each lane pair's clk_half and clk_qtr buffers are chosen so
#      that the three clocks reach the pair's pins as near the middle of the
#      lane clock budget as the delay buffers' steps allow (pick_lane_pads);
#   4. the changed nets are routed again, the clock nets ahead of the others
#      (flow/meq_top/clock_routes.tcl), and the count is corrected three
#      times from the new arrivals.
# The constraints are read again at the end, so that the port budgets count
# from the new arrivals.

source flow/common/clock_latency.tcl
source flow/common/clock_tools.tcl
source flow/meq_top/clock_routes.tcl
source constraints/meq_lane.clock_budget.tcl

namespace eval meq_balance {
  variable clocks {clk_core clk_half clk_qtr}
  variable target_ps 520.0
  # the tree step's delay buffer; a weaker one in the slow threshold voltage
  # (BUFx2, about 25 ps) left the branches 37 ps apart after two rounds
  variable pad_cell BUFx4_ASAP7_75t_L
  # first guess of one delay buffer's delay at the slow corner; each site's
  # own step is measured after the first round
  variable step_guess 12.0
  # the delay buffer of the lanes' divided-clock branches: the finest step
  # at a lane pair's trunk buffer. At SS, ahead of a BUFx12f on the routed
  # top of make_signoff_2, BUFx4 (LVT) gave 29.1 ps, BUFx2 (SLVT) 21.2,
  # BUFx4f (SLVT) 17.5 and BUFx6f (SLVT) 16.0, against windows 31 and 36 ps
  # wide.
  variable lane_pad_cell BUFx6f_ASAP7_75t_SL
  variable lane_step_guess 16.0
  # sites: name -> {buffer, pad names}; a site's pads sit ahead of its buffer
  variable pads {}
  variable lane_insertion {}
}

# {corner ps} mean over clock pins
proc meq_balance::mean_latency {pins} {
  set sums {}
  dict for {pin corners} [pin_latencies $pins] {
    if {![dict exists $corners slow]} {
      utl::error FLW 841 "clock balance at global route: no slow-corner clock arrival at $pin"
    }
    dict lappend sums slow [dict get $corners slow]
  }
  return [expr {[tcl::mathop::+ {*}[dict get $sums slow]] / [llength [dict get $sums slow]]}]
}

proc meq_balance::read_lane_insertion {} {
  variable lane_insertion
  foreach corner {slow} {
    set name LANE_INSERTION_[string toupper $corner]
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
      utl::error FLW 842 "clock balance at global route: no lane insertion file ($name)"
    }
    set stream [open $::env($name)]
    foreach line [split [read $stream] "\n"] {
      if {[regexp {^\s*(#|$)} $line]} continue
      if {![regexp {^(clk_\w+) ([0-9.]+)$} $line -> clock time]} {
        utl::error FLW 843 "clock balance at global route: unread line in $::env($name): $line"
      }
      dict set lane_insertion $clock $time
    }
    close $stream
  }
}

# the tree step's delay buffers: chains named <branch>_delay_<n>
proc meq_balance::remove_tree_step_pads {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clk_\w+_(lanes|top_\d+|enable)_delay_\d+$} [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  foreach name $names {
    remove_clock_buffer $name
  }
  utl::info FLW 844 "clock balance at global route: [llength $names] delay buffers of the tree step removed"
}

# one delay buffer right ahead of a site's buffer, driving its input alone;
# made in the database, so that the incremental global route sees the new
# net (the resizer's insert_buffer refuses global-route parasitics, EST-0104)
proc meq_balance::add_pad {site} {
  variable pads
  variable pad_cell
  set block [ord::get_db_block]
  set names [dict get $pads $site names]
  set inst [$block findInst [dict get $pads $site buffer]]
  # the net takes the name, the cell the name with _buf, since a netlist
  # cannot give a net and an instance one name
  set name ${site}_gr_delay_[llength $names]
  set cell $pad_cell
  if {[dict exists $pads $site cell]} {
    set cell [dict get $pads $site cell]
  }
  set pad [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${name}_buf]
  $pad setLocation {*}[$inst getLocation]
  $pad setPlacementStatus PLACED
  set input [$inst findITerm A]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$pad findITerm A] connect [$input getNet]
  $input disconnect
  $input connect $net
  [$pad findITerm Y] connect $net
  dict set pads $site names [linsert $names end ${name}_buf]
}

# the last delay buffer added at a site
proc meq_balance::remove_pad {site} {
  variable pads
  set names [dict get $pads $site names]
  remove_clock_buffer [lindex $names end]
  dict set pads $site names [lrange $names 0 end-1]
}

# count more delay buffers at a site, or fewer if negative, as far as the
# site has them; returns the change made
proc meq_balance::adjust_site {site count} {
  set made 0
  while {$made < $count} {
    add_pad $site
    incr made
  }
  while {$made > $count && [llength [dict get $meq_balance::pads $site names]]} {
    remove_pad $site
    incr made -1
  }
  return $made
}

# The lane clock budget (constraints/meq_lane.clock_budget.tcl) bounds, for
# clocks A and B, the extra that the top adds at a lane's pins: hold A to B
# late(B) - early(A) and hold B to A late(A) - early(B). With d the nominal
# arrival of B less that of A at the pins and s the spread between early and
# late arrival there, both hold within their budget for
#   s - hold(B to A) <= d <= hold(A to B) - s,
# and the setup budgets are the same bounds. The window's middle is
#   c = (hold(A to B) - hold(B to A)) / 2,
# and its half width (hold(A to B) + hold(B to A)) / 2 - s. Neither the
# middle nor the ranking of choices by the margin
#   m = (hold(A to B) + hold(B to A)) / 2 - |d - c|
# depends on s. Balanced to one register arrival for every branch, the
# lanes' clk_half pins stood about 7 ps before clk_core's, the edge of the
# window at SS, and one delay buffer (29 ps) put them 1.3 ps before it: 32 of
# 48 lane clock pairs were over their budget at SS by up to 12.5 ps (closing
# run make_signoff_2). Aiming every branch at the middle of the window with
# that buffer left lanes 4 to 7's clk_qtr branches 24.7 ps past their aim on
# the global route's estimate (make_signoff_3).
#
# {middle halfsum} of the window of clock B's pins less clock A's, slow corner
proc meq_balance::lane_window {a b} {
  set a_to_b [lindex [meq_lane_clock_budget slow $a $b] 1]
  set b_to_a [lindex [meq_lane_clock_budget slow $b $a] 1]
  return [list [expr {($a_to_b - $b_to_a) / 2.0}] [expr {($a_to_b + $b_to_a) / 2.0}]]
}

# the smallest margin of the three pairs of a lane pair's clocks, from the
# register arrivals (ps) of clk_core, clk_half and clk_qtr
proc meq_balance::lane_margin {core half qtr} {
  variable lane_insertion
  set pin [dict create \
    clk_core [expr {$core - [dict get $lane_insertion clk_core]}] \
    clk_half [expr {$half - [dict get $lane_insertion clk_half]}] \
    clk_qtr [expr {$qtr - [dict get $lane_insertion clk_qtr]}]]
  set margin 1e9
  foreach {a b} {clk_core clk_half clk_core clk_qtr clk_half clk_qtr} {
    lassign [lane_window $a $b] middle halfsum
    set d [expr {[dict get $pin $b] - [dict get $pin $a]}]
    set margin [expr {min($margin, $halfsum - abs($d - $middle))}]
  }
  return $margin
}

# For each lane pair, the count of delay buffers at its clk_half and clk_qtr
# sites (0 to 3 each) with the largest lane_margin, from the present
# arrivals, the clk_core branch's arrival after its own change (core_change
# buffers), and each site's step; fewer buffers on a tie.
proc meq_balance::pick_lane_pads {branches arrivals steps core_change} {
  variable pads
  foreach pair {0.0 0.1 1.0 1.1} {
    set core_label "clk_core lanes $pair"
    set core [expr {[dict get $arrivals $core_label] + [dict get $core_change $core_label] * [dict get $steps $core_label]}]
    set now {}
    foreach clock {clk_half clk_qtr} {
      set label "$clock lanes $pair"
      dict set now $clock [llength [dict get $pads [dict get $branches $label site] names]]
    }
    set best {}
    set best_margin -1e9
    for {set half_count 0} {$half_count <= 3} {incr half_count} {
      for {set qtr_count 0} {$qtr_count <= 3} {incr qtr_count} {
        set half [expr {[dict get $arrivals "clk_half lanes $pair"] \
          + ($half_count - [dict get $now clk_half]) * [dict get $steps "clk_half lanes $pair"]}]
        set qtr [expr {[dict get $arrivals "clk_qtr lanes $pair"] \
          + ($qtr_count - [dict get $now clk_qtr]) * [dict get $steps "clk_qtr lanes $pair"]}]
        set margin [lane_margin $core $half $qtr]
        if {$margin > $best_margin + 0.5} {
          set best_margin $margin
          set best [list $half_count $qtr_count]
        }
      }
    }
    lassign $best half_count qtr_count
    adjust_site [dict get $branches "clk_half lanes $pair" site] [expr {$half_count - [dict get $now clk_half]}]
    adjust_site [dict get $branches "clk_qtr lanes $pair" site] [expr {$qtr_count - [dict get $now clk_qtr]}]
    utl::info FLW 852 [format "clock balance at global route: lanes %s, %d clk_half and %d clk_qtr delay buffers, predicted margin %.1f ps" \
      $pair $half_count $qtr_count $best_margin]
  }
}

# arrival (ps, slow) of every branch: probe pin arrival plus its fixed offset
proc meq_balance::arrivals {branches} {
  set found {}
  dict for {label branch} $branches {
    dict set found $label [expr {[mean_latency [list [dict get $branch probe]]] + [dict get $branch offset]}]
  }
  return $found
}

proc meq_balance::report {branches arrivals stage} {
  set values [dict values $arrivals]
  utl::info FLW 845 [format "clock balance at global route, %s: %d branches, %.1f to %.1f ps at the slow corner" \
    $stage [dict size $arrivals] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  dict for {label time} $arrivals {
    set branch [dict get $branches $label]
    set count [llength [dict get $meq_balance::pads [dict get $branch site] names]]
    set group [dict get $branch group]
    if {$group ne ""} {
      incr count [llength [dict get $meq_balance::pads $group names]]
    }
    utl::info FLW 846 [format "clock balance at global route, %s: %-20s %6.1f ps, %d delay buffers" \
      $stage $label $time $count]
  }
}

# route the changed nets again (the edits follow global_route
# -start_incremental) and time with the new routes
proc meq_balance::reroute {} {
  global_connect
  detailed_placement
  global_route -end_incremental -allow_congestion
  # the clock nets on the empty die again, the rest around them
  # (flow/meq_top/clock_routes.tcl)
  meq_clock_routes_first
  estimate_parasitics -global_routing
}

# Pads for each branch from the arrivals and each site's step: what all
# members of a group need goes to the group's site, the rest to the
# member's own site.
proc meq_balance::pad_to_target {branches arrivals target steps} {
  set need {}
  dict for {label branch} $branches {
    if {[dict get $branch pick]} continue
    set step [dict get $steps $label]
    dict set need $label [expr {int(round(($target - [dict get $arrivals $label]) / $step))}]
  }
  set groups {}
  dict for {label branch} $branches {
    if {[dict get $branch pick]} continue
    dict lappend groups [dict get $branch group] $label
  }
  dict for {group labels} $groups {
    set common 0
    if {$group ne ""} {
      set common [adjust_site $group [tcl::mathfunc::min {*}[lmap label $labels {dict get $need $label}]]]
    }
    foreach label $labels {
      adjust_site [dict get $branches $label site] [expr {[dict get $need $label] - $common}]
    }
  }
  pick_lane_pads $branches $arrivals $steps $need
}

proc meq_balance::run {} {
  variable clocks
  variable target_ps
  variable pads
  variable step_guess
  set block [ord::get_db_block]
  read_lane_insertion

  set ::clock_tree_built 1
  read_sdc $::env(TOP_SDC)
  global_route -start_incremental
  remove_tree_step_pads
  reroute

  # branches: label -> {site group probe offset}
  variable lane_pad_cell
  variable lane_step_guess
  set source [mean_latency [list [get_full_name [clock_gate_output u_cg_core]]]]
  set branches {}
  foreach clock $clocks {
    set gate_time [mean_latency [list [get_full_name [clock_gate_output u_cg_[string range $clock 4 end]]]]]
    set shift [expr {$source - $gate_time}]

    # lane pairs behind the trunk (flow/meq_top/clock_trunks.tcl)
    dict set pads ${clock}_lanes [dict create buffer ${clock}_trunk_buf names {}]
    foreach group {0 1} {
      foreach pair {0 1} {
        set buffer ${clock}_trunk_${group}_${pair}_buf
        set pair_net [[[$block findInst $buffer] findITerm Y] getNet]
        set lane_pins {}
        foreach iterm [$pair_net getITerms] {
          if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend lane_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
          }
        }
        if {[llength $lane_pins] != 2} {
          utl::error FLW 847 "clock balance at global route: $buffer drives [llength $lane_pins] lane pins, not 2"
        }
        set probe [lindex $lane_pins 0]
        set offset [expr {[mean_latency $lane_pins] - [mean_latency [list $probe]] \
          + [dict get $meq_balance::lane_insertion $clock] + $shift}]
        set site ${clock}_pair_${group}_$pair
        if {$clock eq "clk_core"} {
          dict set pads $site [dict create buffer $buffer names {}]
          dict set branches "$clock lanes $group.$pair" [dict create site $site group ${clock}_lanes \
            probe $probe offset $offset pick 0]
        } else {
          # the divided clocks' lane branches: buffers chosen by pick_lane_pads
          dict set pads $site [dict create buffer $buffer names {} cell $lane_pad_cell]
          dict set branches "$clock lanes $group.$pair" [dict create site $site group "" \
            probe $probe offset $offset pick 1]
        }
      }
    }

    # column and channel taps of the top's registers, behind the spine
    dict set pads ${clock}_spine [dict create buffer ${clock}_spine_buf names {}]
    foreach net [$block getNets] {
      if {![regexp "^${clock}_regs_(\\d+)\$" [$net getName]]} continue
      set column [string range [$net getName] [string length ${clock}_regs_] end]
      set sinks [tree_sinks $net]
      if {![llength $sinks]} {
        utl::error FLW 848 "clock balance at global route: no registers below [$net getName]"
      }
      set probe [lindex $sinks 0]
      set offset [expr {[mean_latency $sinks] - [mean_latency [list $probe]] + $shift}]
      set site ${clock}_column_$column
      dict set pads $site [dict create buffer ${clock}_regs_${column}_buf names {}]
      dict set branches "$clock top $column" [dict create site $site group ${clock}_spine \
        probe $probe offset $offset pick 0]
    }
  }
  # the clk_core gate's enable register, on a branch of its own from the root
  set enable_sinks [tree_sinks [$block findNet clk_core_enable]]
  if {[llength $enable_sinks] != 1} {
    utl::error FLW 849 "clock balance at global route: clk_core_enable reaches [llength $enable_sinks] registers"
  }
  dict set pads clk_core_enable [dict create buffer clk_core_enable_buf names {}]
  dict set branches "clk_core enable" [dict create site clk_core_enable group "" \
    probe [lindex $enable_sinks 0] offset 0.0 pick 0]

  set before [arrivals $branches]
  report $branches $before "without delay buffers"
  # the target, later than the design target where a branch without delay
  # buffers is later; the lanes' divided-clock branches follow clk_core's
  set late [tcl::mathfunc::max {*}[lmap label [dict keys $branches] \
    {expr {[dict get $branches $label pick] ? 0.0 : [dict get $before $label]}}]]
  set target [expr {max($target_ps, $late)}]
  utl::info FLW 850 [format "clock balance at global route: target %.1f ps at the slow corner" $target]

  set steps [dict map {label time} $before {
    expr {[dict get $branches $label pick] ? $lane_step_guess : $step_guess}
  }]
  global_route -start_incremental
  pad_to_target $branches $before $target $steps
  reroute
  set arrivals [arrivals $branches]
  foreach round {1 2 3} {
    # each branch's step from what its buffers gave; a branch without
    # buffers keeps the guess
    dict for {label branch} $branches {
      set count [llength [dict get $pads [dict get $branch site] names]]
      if {[dict get $branch group] ne ""} {
        incr count [llength [dict get $pads [dict get $branch group] names]]
      }
      if {$count > 0} {
        set gain [expr {[dict get $arrivals $label] - [dict get $before $label]}]
        if {$gain > 0.5 * $step_guess * $count} {
          dict set steps $label [expr {$gain / $count}]
        }
      }
    }
    global_route -start_incremental
    pad_to_target $branches $arrivals $target $steps
    reroute
    set arrivals [arrivals $branches]
    report $branches $arrivals "round $round"
  }
  set count 0
  dict for {site entry} $pads {
    incr count [llength [dict get $entry names]]
  }
  set values [dict values $arrivals]
  utl::info FLW 851 [format "clock balance at global route: %d delay buffers, branches %.1f to %.1f ps (target %.1f)" \
    $count [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $target]

  # port budgets from the new arrivals
  read_sdc $::env(TOP_SDC)
  estimate_parasitics -global_routing
}

meq_balance::run
