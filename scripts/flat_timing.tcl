# Flat static timing of one design at one corner in one mode, in sta or in
# openroad (-no_init -exit), run from the checkout's root. For meq_top the
# routed lane netlist and its parasitics are linked into u_lane0 to u_lane7.
#
# Inputs, from the environment:
#   FLAT_CORNER         slow (SS libraries) or fast (FF libraries)
#   FLAT_MODE           func or shift, which selects constraints/DESIGN.MODE.sdc
#   FLAT_OUT            output folder
#   FLAT_DESIGN         meq_top (default), or meq_lane to time the lane alone
#   FLAT_TOP_NETLIST, FLAT_TOP_SPEF, FLAT_BLOCK_NETLIST, FLAT_BLOCK_SPEF
#                       other netlists and parasitics than the flow's 6_final
#   FLAT_SDC            other constraints
#   PLATFORM_DIR        the ASAP7 platform, /opt/orfs/flow/platforms/asap7 by default
#
# Writes DESIGN.MODE.CORNER.rpt (slack per clock pair, insertion delay per
# clock, skew at crossing register pairs), .csv (the same figures, for
# scripts/clock_table.py) and .paths.rpt (the worst path of each clock pair),
# and liberty/ with the sequential libraries as read.
#
# Exit codes: 0 when every limit is met; 1 when a slack, insertion or skew
# limit is missed, or a register is not reached by a propagated clock; 2 when
# an input is missing or a report cannot be read.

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
  puts "flat_timing: ERROR $message"
  exit 2
}

# a reading that fails stops the session
proc must {args} {
  if {[catch {uplevel 1 $args} result]} {
    stop "[lindex $args 0] [lindex $args end]: $result"
  }
  return $result
}

proc note {text} {
  puts "flat_timing: $text after [expr {[clock seconds] - $::session_start}] s"
}

proc ps {value} {
  return [format %.1f $value]
}

set session_start [clock seconds]
set corner [setting FLAT_CORNER]
set mode [setting FLAT_MODE]
set out [setting FLAT_OUT]
set design [setting FLAT_DESIGN meq_top]
set block meq_lane
if {$corner ni {slow fast}} {
  stop "FLAT_CORNER '$corner' is neither slow nor fast"
}
if {$mode ni {func shift}} {
  stop "FLAT_MODE '$mode' is neither func nor shift"
}
set top_results "build/flow/$design/results/asap7/$design/base"
set block_results "build/flow/$block/results/asap7/$block/base"
set top_netlist [setting FLAT_TOP_NETLIST $top_results/6_final.v]
set top_spef [setting FLAT_TOP_SPEF $top_results/6_final.spef]
set sdc [setting FLAT_SDC constraints/$design.$mode.sdc]
set inputs [list $top_netlist $top_spef $sdc]
if {$design ne $block} {
  set block_netlist [setting FLAT_BLOCK_NETLIST $block_results/6_final.v]
  set block_spef [setting FLAT_BLOCK_SPEF $block_results/6_final.spef]
  lappend inputs $block_netlist $block_spef
}

# the platform's NLDM sets of the corner (WC or BC in its config.mk), in the
# Vt order of the flow, and the SRAM's only view
set platform [setting PLATFORM_DIR /opt/orfs/flow/platforms/asap7]
set process [dict get {slow SS fast FF} $corner]
set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach {group version} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_$version
  }
}
lappend libraries $platform/lib/NLDM/fakeram_256x64.lib

foreach file [concat $inputs $libraries] {
  if {![file readable $file]} {
    stop "missing input $file"
  }
}
file mkdir $out
set name $out/$design.$mode.$corner
file delete -force $name.csv $name.rpt $name.paths.rpt

# The kit's clock gates put their test-enable condition on a CLK to GCLK arc
# that has a fall only. With SE held at 1 in shift that condition is true, so
# the timer drops the gate's unconditional arc, and no rising edge passes any
# gate. The sequential libraries are read from a copy without that condition.
# With SE at 0 the condition depends on ENA alone, so func mode times the same.
set gate_condition {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
file mkdir $out/liberty
foreach index [lsearch -all $libraries *_SEQ_*] {
  set library [lindex $libraries $index]
  set channel [open $library]
  set text [read $channel]
  close $channel
  set gates [regexp -all {\ycell \(ICG} $text]
  set removed [regsub -all $gate_condition $text {\1} text]
  if {!$gates || $removed != $gates} {
    stop "$library: $removed test-enable conditions removed for $gates clock gate cells"
  }
  set copy $out/liberty/[file tail $library]
  set channel [open $copy.[pid] w]
  puts -nonewline $channel $text
  close $channel
  file rename -force $copy.[pid] $copy
  lset libraries $index $copy
}

# libraries and netlists
if {[info commands suppress_message] ne ""} {
  suppress_message STA 1212
} else {
  suppress_msg 1212
}
foreach library $libraries {
  must read_liberty $library
}
# the block's netlist last, so that its module wins over any empty declaration
# of it in the top's
must read_verilog $top_netlist
if {$design ne $block} {
  must read_verilog $block_netlist
}
if {![must link_design $design]} {
  stop "link_design $design failed"
}
note "$design linked"

# the block copies: instances of the lane module at the top
set copies {}
if {$design ne $block} {
  foreach cell [get_cells -quiet *] {
    if {[get_property $cell ref_name] eq $block} {
      lappend copies [get_full_name $cell]
    }
  }
  set copies [lsort -dictionary $copies]
  if {$copies ne [lmap index {0 1 2 3 4 5 6 7} {format u_lane%d $index}]} {
    stop "expected $block instances u_lane0 to u_lane7 in $design, found: [join $copies {, }]"
  }
  foreach copy $copies {
    if {![llength [get_cells -quiet $copy/*]]} {
      stop "$copy holds no cells: $block is linked as an empty module"
    }
  }
}

# parasitics: the top's, then the block's for each copy
# The copies join the top's nets at their pins only when they are read after
# the top's, so a second reading takes all of them again in this order.
proc read_parasitics {} {
  must read_spef $::top_spef
  foreach copy $::copies {
    must read_spef -path $copy $::block_spef
  }
  note "parasitics read"
}
read_parasitics

# Constraints with the clock tree built, so that port budgets count from the
# mean clock arrival. A port load set after the parasitics is timed wrongly
# until they are read again.
set ::clock_tree_built 1
must read_sdc $sdc
note "constraints read"
read_parasitics
set_propagated_clock [all_clocks]

# every loaded net annotated
# The report lists each driver with one leading space, and under a partially
# annotated driver its unannotated loads with two. A driver without parasitics
# whose net has no load (an unused input port) is listed but not counted.
sta::redirect_string_begin
set failed [catch {report_parasitic_annotation -report_unannotated} message]
set text [sta::redirect_string_end]
set counts {}
set names {unannotated {} partial {}}
set list ""
foreach line [split $text \n] {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
    set list unannotated
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
    set list partial
  } elseif {$list ne "" && [regexp {^ (\S+)$} $line -> driver]} {
    dict lappend names $list $driver
    continue
  } elseif {$list eq "partial" && [regexp {^  +\S+$} $line]} {
    # a load pin of the driver above without parasitics
    continue
  } elseif {[string trim $line] ne ""} {
    stop "no parse of report_parasitic_annotation: $line"
  } else {
    continue
  }
  dict set counts $list $count
}
if {$failed || [dict size $counts] != 2} {
  stop "no parse of report_parasitic_annotation: [expr {$failed ? $message : $text}]"
}
foreach list {unannotated partial} {
  if {[llength [dict get $names $list]] != [dict get $counts $list]} {
    stop "report_parasitic_annotation lists [llength [dict get $names $list]] $list drivers and counts\
      [dict get $counts $list]"
  }
}
set partial [dict get $names partial]
set unannotated {}
set unloaded {}
foreach driver [dict get $names unannotated] {
  set object [get_ports -quiet $driver]
  if {$object eq ""} {
    set object [get_pins -quiet $driver]
  }
  if {$object eq ""} {
    stop "report_parasitic_annotation names $driver, which is neither a port nor a pin"
  }
  if {[llength [get_fanout -from $object -flat -pin_levels 1]] > 1} {
    lappend unannotated $driver
  } else {
    lappend unloaded $driver
  }
}

set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {![llength $clocks]} {
  stop "$sdc defines no clock"
}
set limits {clk_core 600 clk_half 710 clk_qtr 710}
set target_insertion 520
set skew_limit 100
set skew_target 60
set crossing_limit 60
set crossing_target 35
set misses {}

set csv [open $name.csv w]
puts $csv "section,clock,other,figure,value"
proc row {section clock other figure value} {
  set fields {}
  foreach field [list $section $clock $other $figure $value] {
    if {[regexp {[,"]} $field]} {
      set field "\"[string map {\" \"\"} $field]\""
    }
    lappend fields $field
  }
  puts $::csv [join $fields ,]
}
row meta "" "" design $design
row meta "" "" mode $mode
row meta "" "" corner $corner
row meta "" "" top_netlist $top_netlist
row meta "" "" top_spef $top_spef
row meta "" "" sdc $sdc
if {[llength $copies]} {
  row meta "" "" block_netlist $block_netlist
  row meta "" "" block_spef $block_spef
  row meta "" "" block_copies [llength $copies]
}
row annotation "" "" unannotated_drivers [llength $unannotated]
row annotation "" "" partially_unannotated_drivers [llength $partial]
row annotation "" "" unloaded_unannotated_drivers [llength $unloaded]
if {[llength $unannotated] || [llength $partial]} {
  lappend misses "parasitics: [llength $unannotated] unannotated and [llength $partial] partially annotated loaded drivers"
}

# worst setup and hold slack for each pair of launch and capture clocks,
# the worst path of each into the paths report
# A query's paths last only until the next query, so each is read at once.
set slack_lines {}
sta::redirect_file_begin $name.paths.rpt
foreach launch $clocks {
  foreach capture $clocks {
    set found 0
    set line [format "%-10s %-10s" $launch $capture]
    foreach delay {max min} check {setup hold} {
      set paths [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $delay \
        -group_path_count 1]
      if {![llength $paths]} {
        append line [format " %9s %8s" - -]
        continue
      }
      set found 1
      set path [lindex $paths 0]
      set slack [get_property $path slack]
      row slack $launch $capture ${check}_ps [ps $slack]
      row slack $launch $capture ${check}_startpoint [get_full_name [get_property $path startpoint]]
      row slack $launch $capture ${check}_endpoint [get_full_name [get_property $path endpoint]]
      set failing 0
      foreach path [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $delay \
        -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
        if {[get_property $path slack] < 0} {
          incr failing
        }
      }
      row slack $launch $capture ${check}_failing_endpoints $failing
      append line [format " %9s %8d" [ps $slack] $failing]
      if {$slack < 0} {
        lappend misses "$check $launch to $capture: [ps $slack] ps at $failing endpoints"
      }
      puts "$check, $launch to $capture"
      report_checks -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $delay \
        -format full_clock_expanded -fields {slew cap fanout} -digits 1
    }
    if {$found} {
      lappend slack_lines $line
    }
  }
}
sta::redirect_file_end
note "slack by clock pair"

# {clock ps} at a pin for every clock whose rising edge reaches it: midway
# between the early and the late arrival, from the clock's own edge
proc pin_latency {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} continue
      set edge [[sta::find_clock $clock] time rise]
      dict lappend times $clock [expr {([$path arrival] - $edge) * 1e12}]
    }
    $paths finish
  }
  return [dict map {clock values} $times {
    expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}
  }]
}

# the block copy that holds a pin, or top
proc place_of {pin_name} {
  if {[regexp {^(u_lane\d+)/} $pin_name -> copy] && $copy in $::copies} {
    return $copy
  }
  return top
}

proc summary {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list [llength $values] $low [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $high [expr {$high - $low}]]
}

# insertion delay at the register clock pins, by clock and by level
sta::worst_slack_cmd max
sta::worst_slack_cmd min
set latency {}
set clock_pins {}
set dark {}
set listed {}
set insertion_lines {}
# Registers behind the divided clocks' gates see clk_core too; they count
# only with their generated clock.
set generated_pins {}
foreach clock $clocks {
  if {[get_property [get_clocks $clock] is_generated]} {
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered] {
      dict set generated_pins [get_full_name $pin] $clock
    }
  }
}
foreach clock $clocks {
  set times {}
  set generated [get_property [get_clocks $clock] is_generated]
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "fakeram_256x64"} continue
    set pin_name [get_full_name $pin]
    dict set listed $pin_name 1
    if {!$generated && [dict exists $generated_pins $pin_name]} continue
    set found [pin_latency $pin]
    if {![dict exists $found $clock]} {
      dict lappend dark $clock $pin_name
      continue
    }
    set time [dict get $found $clock]
    dict set latency $clock $pin_name $time
    dict set clock_pins $clock $pin_name 1
    set place [place_of $pin_name]
    dict lappend times all $time
    dict lappend times [expr {$place eq "top" ? "top" : "lanes"}] $time
    if {$place ne "top"} {
      dict lappend times $place $time
    }
  }
  if {![dict exists $times all]} {
    stop "$clock reaches no register"
  }
  # a register without the clock's rising edge is neither timed nor measured
  if {[dict exists $dark $clock]} {
    set pins [dict get $dark $clock]
    row insertion $clock all without_arrival [llength $pins]
    lappend misses "$clock: [llength $pins] registers without a propagated arrival, not measured, such as\
      [join [lrange $pins 0 2] {, }]"
  }
  # the SRAMs' clock pins, apart from the registers
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name == fakeram_256x64" *] {
    set pin [get_pins -of_objects $cell -filter "direction == input && is_clock"]
    set found [pin_latency $pin]
    if {[dict exists $found $clock]} {
      set pin_name [get_full_name $pin]
      dict set latency $clock $pin_name [dict get $found $clock]
      dict set clock_pins $clock $pin_name 1
      dict lappend times sram [dict get $found $clock]
    }
  }
  foreach group [concat {all lanes top sram} $copies] {
    if {![dict exists $times $group]} continue
    lassign [summary [dict get $times $group]] count low mean high spread
    row insertion $clock $group registers $count
    row insertion $clock $group min_ps [ps $low]
    row insertion $clock $group mean_ps [ps $mean]
    row insertion $clock $group max_ps [ps $high]
    row insertion $clock $group spread_ps [ps $spread]
    set limit [expr {[dict exists $limits $clock] ? [dict get $limits $clock] : "-"}]
    set result ""
    if {$group eq "all"} {
      set result [expr {($limit eq "-" || $high <= $limit) && $spread <= $skew_limit ? "met" : "MISSED"}]
      if {$limit ne "-" && $high > $limit} {
        lappend misses "insertion of $clock [ps $high] ps, limit $limit ps"
      }
      if {$spread > $skew_limit} {
        lappend misses "skew within $clock [ps $spread] ps, limit $skew_limit ps"
      }
    }
    lappend insertion_lines [format "%-10s %-8s %8d %8s %8s %8s %8s %6s %6s  %s" $clock $group $count \
      [ps $low] [ps $mean] [ps $high] [ps $spread] $limit [expr {$group eq "all" ? $skew_limit : "-"}] $result]
  }
}

# registers that no clock reaches at all
set unclocked {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  if {[get_property [get_cells -of_objects $pin] ref_name] eq "fakeram_256x64"} continue
  if {![dict exists $listed [get_full_name $pin]]} {
    lappend unclocked [get_full_name $pin]
  }
}
row insertion "" all unclocked_registers [llength $unclocked]
if {[llength $unclocked]} {
  lappend misses "[llength $unclocked] registers reached by no clock, not measured, such as\
    [join [lrange $unclocked 0 2] {, }]"
}
note "insertion delay"

# Crossing register pairs: every register of the launch clock in the timed
# fan-in of an endpoint of the capture clock, through enabled arcs only. The
# skew of a pair is the capture clock pin's arrival less the launch clock pin's.
set crossing_lines {}
foreach launch $clocks {
  foreach capture $clocks {
    if {$launch eq $capture} continue
    set endpoints {}
    foreach delay {max min} {
      foreach path [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $delay \
        -group_path_count 1000000 -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        if {![get_property $pin is_port]} {
          dict set endpoints [get_full_name $pin] $pin
        }
      }
    }
    set skews {}
    set pairs {}
    dict for {end_name end_pin} $endpoints {
      set capture_pin ""
      foreach pin [get_pins -of_objects [get_cells -of_objects $end_pin] -filter "direction == input && is_clock"] {
        if {[dict exists $clock_pins $capture [get_full_name $pin]]} {
          set capture_pin [get_full_name $pin]
        }
      }
      if {$capture_pin eq ""} continue
      foreach start [get_fanin -to $end_pin -startpoints_only -flat -trace_arcs enabled] {
        if {[get_property $start is_port]} continue
        foreach pin [get_pins -quiet -of_objects [get_cells -of_objects $start] -filter "direction == input && is_clock"] {
          set launch_pin [get_full_name $pin]
          if {![dict exists $clock_pins $launch $launch_pin] || [dict exists $pairs $launch_pin,$capture_pin]} continue
          dict set pairs $launch_pin,$capture_pin 1
          set skew [expr {[dict get $latency $capture $capture_pin] - [dict get $latency $launch $launch_pin]}]
          set launch_place [place_of $launch_pin]
          set capture_place [place_of $capture_pin]
          set group [expr {$launch_place eq $capture_place ? ($launch_place eq "top" ? "top" : "lanes") : "boundary"}]
          foreach key [list all $group] {
            dict lappend skews $key $skew
            if {![dict exists $skews worst,$key] || abs($skew) > abs([lindex [dict get $skews worst,$key] 0])} {
              dict set skews worst,$key [list $skew $launch_pin $capture_pin]
            }
          }
        }
      }
    }
    if {![dict exists $skews all]} continue
    set limited [expr {[lsort [list $launch $capture]] in {{clk_core clk_half} {clk_core clk_qtr}}}]
    foreach group {all lanes top boundary} {
      if {![dict exists $skews $group]} continue
      set values [dict get $skews $group]
      lassign [dict get $skews worst,$group] worst worst_launch worst_capture
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      row crossing $launch $capture ${group}_pairs [llength $values]
      row crossing $launch $capture ${group}_min_ps [ps $low]
      row crossing $launch $capture ${group}_max_ps [ps $high]
      row crossing $launch $capture ${group}_worst_ps [ps $worst]
      row crossing $launch $capture ${group}_worst_launch_pin $worst_launch
      row crossing $launch $capture ${group}_worst_capture_pin $worst_capture
      set result ""
      if {$group eq "all" && $limited} {
        set result [expr {abs($worst) <= $crossing_limit ? "met" : "MISSED"}]
        if {abs($worst) > $crossing_limit} {
          lappend misses "crossing $launch to $capture: [ps $worst] ps, limit $crossing_limit ps"
        }
      }
      lappend crossing_lines [format "%-10s %-10s %-8s %7d %8s %8s %8s %6s  %s" $launch $capture $group \
        [llength $values] [ps $low] [ps $high] [ps $worst] [expr {$limited ? $crossing_limit : "-"}] $result]
    }
  }
}
note "crossing pairs"
row end "" "" misses [llength $misses]
close $csv

# the short report
set report [open $name.rpt w]
puts $report "Flat timing of $design, $mode mode, $corner corner ($process), propagated clocks"
puts $report ""
puts $report "netlist     $top_netlist"
puts $report "parasitics  $top_spef"
if {[llength $copies]} {
  puts $report "block       $block_netlist and $block_spef for [join $copies {, }]"
}
puts $report "constraints $sdc"
puts $report "libraries   the platform's NLDM sets at $process; sequential ones from $out/liberty,\
  without the clock gates' test-enable condition on CLK to GCLK"
puts $report "loaded drivers without parasitics: [llength $unannotated] unannotated, [llength $partial] partially annotated"
foreach driver [lrange [concat $unannotated $partial] 0 19] {
  puts $report "  $driver"
}
if {[llength $unloaded]} {
  puts $report "drivers without load or parasitics, not counted: [llength $unloaded], such as\
    [join [lrange $unloaded 0 5] {, }]"
}
puts $report ""
puts $report "Worst slack by launch and capture clock, ps; the paths are in [file tail $name.paths.rpt]"
puts $report [format "%-10s %-10s %9s %8s %9s %8s" launch capture setup failing hold failing]
foreach line $slack_lines {
  puts $report $line
}
puts $report ""
puts $report "Insertion delay at the register clock pins, ps, midway between early and late arrival."
puts $report "The limit holds the latest register, and the spread within a clock its skew limit."
puts $report "Targets: insertion $target_insertion ps, skew $skew_target ps."
puts $report [format "%-10s %-8s %8s %8s %8s %8s %8s %6s %6s" clock group count min mean max spread limit skew]
foreach line $insertion_lines {
  puts $report $line
}
puts $report ""
puts $report "Crossing register pairs: capture clock pin arrival less launch clock pin arrival, ps."
puts $report "Worst is the largest in magnitude; target $crossing_target ps."
puts $report [format "%-10s %-10s %-8s %7s %8s %8s %8s %6s" launch capture group pairs min max worst limit]
foreach line $crossing_lines {
  puts $report $line
}
if {![llength $crossing_lines]} {
  puts $report "none: no timed path joins registers of two different clocks"
}
puts $report ""
foreach miss $misses {
  puts $report "MISSED $miss"
}
puts $report "flat_timing $design $mode $corner: [expr {[llength $misses] ? "FAIL ([llength $misses] missed)" : "PASS"}]"
close $report

puts [exec cat $name.rpt]
if {[llength $misses]} {
  exit 1
}
