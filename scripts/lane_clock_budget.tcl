# The top's side of the lane clock budget, at one corner a session (sta, from
# the checkout's root).
#
# The lane's functional constraints create its three clocks at its pins as if
# they arrived together. In the top they part at the clock generator's gates,
# so every check between two of them inside a lane also carries the top's own
# paths to the lane's pins: their arrival offset and the 5% derate on each.
# For a check launched by clock A and captured by clock B at lane L:
#
#   hold  extra = late(B, L) - early(A, L)
#   setup extra = late(A, L) - early(B, L)
#
# with early and late the derated arrivals at the lane's clock pins, counted
# from the clk_core port (the common point; the port's own net, shared by the
# three gates, is counted as if it were not shared). The lane's constraints
# take a budget for each ordered pair (Clock tree budget at the lane pins, in
# the design plan), and this script checks that every lane keeps it.
#
# Environment: BUDGET_CORNER (slow or fast), BUDGET_OUT (folder), and
# optionally BUDGET_NETLIST, BUDGET_SPEF, BUDGET_SDC, BUDGET_LANE_LIB and
# BUDGET_LIMITS (the budget file; default constraints/meq_lane.clock_budget.tcl).
# Exit 2 if an input can't be read, 1 if a lane misses its budget, 0 if all
# lanes keep it.

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
    return [string trim $::env($name)]
  }
  if {$default eq ""} {
    stop "$name is not set"
  }
  return $default
}

proc stop {message} {
  puts "lane_clock_budget: ERROR $message"
  exit 2
}

proc must {args} {
  if {[catch {uplevel 1 $args} result]} {
    stop "[lindex $args 0] [lindex $args end]: $result"
  }
  return $result
}

set corner [setting BUDGET_CORNER]
if {$corner ni {slow fast}} {
  stop "BUDGET_CORNER '$corner' is neither slow nor fast"
}
set out [setting BUDGET_OUT]
set results build/flow/meq_top/results/asap7/meq_top/base
set netlist [setting BUDGET_NETLIST $results/6_final.v]
set spef [setting BUDGET_SPEF $results/6_final.spef]
set sdc [setting BUDGET_SDC constraints/meq_top.func.sdc]
set lane_lib [setting BUDGET_LANE_LIB build/flow/meq_top/lane/meq_lane_$corner.lib]
set limits [setting BUDGET_LIMITS constraints/meq_lane.clock_budget.tcl]

set platform [setting PLATFORM_DIR /opt/orfs/flow/platforms/asap7]
set process [dict get {slow SS fast FF} $corner]
set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach {group version} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_$version
  }
}
lappend libraries $platform/lib/NLDM/fakeram_256x64.lib $lane_lib
foreach file [concat [list $netlist $spef $sdc $limits] $libraries] {
  if {![file readable $file]} {
    stop "missing input $file"
  }
}

# the budget: meq_lane_clock_budget(corner,launch,capture) {setup hold} in ps
source $limits
if {![info exists ::meq_lane_clock_budget]} {
  stop "$limits sets no meq_lane_clock_budget"
}

suppress_msg 1212
foreach library $libraries {
  must read_liberty $library
}
must read_verilog $netlist
if {![must link_design meq_top]} {
  stop "link_design meq_top failed"
}
must read_spef $spef
set ::clock_tree_built 1
must read_sdc $sdc
# the constraints run at this level and may reuse the name
set corner [setting BUDGET_CORNER]

set clocks {clk_core clk_half clk_qtr}
set lanes {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq "meq_lane"} {
    lappend lanes [get_full_name $cell]
  }
}
set lanes [lsort -dictionary $lanes]
if {[llength $lanes] != 8} {
  stop "expected 8 meq_lane instances, found [llength $lanes]"
}

# {early late} arrival of the rising clock edge at a pin, ps
proc pin_window {name} {
  set pin [get_pins $name]
  if {$pin eq ""} {
    stop "no pin $name"
  }
  set vertex [lindex [$pin vertices] 0]
  set window {}
  foreach side {min max} {
    set times {}
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {\^ \(clock prop\)} [$path tag]]} continue
      lappend times [expr {[$path arrival] * 1e12}]
    }
    $paths finish
    if {![llength $times]} {
      stop "no propagated $side arrival at $name"
    }
    if {$side eq "min"} {
      lappend window [tcl::mathfunc::min {*}$times]
    } else {
      lappend window [tcl::mathfunc::max {*}$times]
    }
  }
  return $window
}

sta::worst_slack_cmd max
sta::worst_slack_cmd min
file mkdir $out
set report [open $out/lane_clock_budget.$corner.rpt w]
proc say {text} {
  puts $text
  puts $::report $text
}
say "Lane clock budget at the $corner corner: $netlist, $spef, $sdc"
say [format "%-9s %-9s %8s %8s %8s %8s %8s %8s" lane clock early late launch capture "" ""]
set windows {}
foreach lane $lanes {
  foreach clock $clocks {
    set window [pin_window $lane/$clock]
    dict set windows $lane $clock $window
    say [format "%-9s %-9s %8.1f %8.1f" $lane $clock {*}$window]
  }
}

say ""
say [format "%-9s %-9s %-9s %9s %9s %9s %9s" lane launch capture setup budget hold budget]
set misses 0
set worst {}
foreach lane $lanes {
  foreach launch $clocks {
    foreach capture $clocks {
      if {$launch eq $capture} continue
      if {![info exists ::meq_lane_clock_budget($corner,$launch,$capture)]} {
        stop "no budget for $launch to $capture at the $corner corner"
      }
      lassign $::meq_lane_clock_budget($corner,$launch,$capture) setup_budget hold_budget
      lassign [dict get $windows $lane $launch] launch_early launch_late
      lassign [dict get $windows $lane $capture] capture_early capture_late
      set hold [expr {$capture_late - $launch_early}]
      set setup [expr {$launch_late - $capture_early}]
      set flag ""
      if {$hold > $hold_budget || $setup > $setup_budget} {
        set flag " MISS"
        incr misses
      }
      set key "$launch $capture"
      foreach {kind value} [list setup $setup hold $hold] {
        if {![dict exists $worst $key $kind] || $value > [dict get $worst $key $kind]} {
          dict set worst $key $kind $value
        }
      }
      say [format "%-9s %-9s %-9s %9.1f %9.1f %9.1f %9.1f%s" $lane $launch $capture $setup $setup_budget \
        $hold $hold_budget $flag]
    }
  }
}
say ""
say "worst over the lanes (ps): launch capture setup hold"
dict for {key kinds} $worst {
  say [format "  %-19s %7.1f %7.1f" $key [dict get $kinds setup] [dict get $kinds hold]]
}
if {$misses} {
  say "lane_clock_budget: FAIL at the $corner corner, $misses lane clock pairs over their budget"
  close $report
  exit 1
}
say "lane_clock_budget: PASS at the $corner corner, every lane within its budget"
close $report
exit 0
