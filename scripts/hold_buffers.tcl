# Hold buffers of the routed top by clock pair and kind of path (openroad
# -no_splash -no_init -exit, from the checkout's root).
#
# A hold buffer is a cell named hold<N>, the name repair_timing -hold gives,
# with the prefix of the module it went into. Each buffer is classified by the
# worst hold path through its output at the fast corner under the flow's
# constraints (constraints/meq_top.flow.sdc, which the hold repair read), and
# its paths are also read in the functional and the shift mode.
#
# The main session runs its parts one after another, each in an openroad
# process of its own that HOLD_BUFFERS_PART names: fast.flow, tree (the tree
# step's buffer names), fast.func, fast.shift and slow.func (clock arrivals
# only). Optional settings: HOLD_BUFFERS_OUT, HOLD_BUFFERS_DB,
# HOLD_BUFFERS_SPEF, HOLD_BUFFERS_TREE_DB, HOLD_BUFFERS_LOGS, HOLD_BUFFERS_TOOL
# and HOLD_BUFFERS_THREADS. Exit 2 if an input can't be read, a part fails, no
# hold buffer is found or a buffer can't be classified, else 0.

proc setting {name default} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
    return [string trim $::env($name)]
  }
  return $default
}

proc stop {message} {
  puts "hold_buffers: ERROR $message"
  exit 2
}

proc must {args} {
  if {[catch {uplevel 1 $args} result]} {
    stop "[lindex $args 0] [lindex $args end]: $result"
  }
  return $result
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

set results build/flow/meq_top/results/asap7/meq_top/base
set out [setting HOLD_BUFFERS_OUT build/hold_buffers]
set database [setting HOLD_BUFFERS_DB $results/6_final.odb]
set spef [setting HOLD_BUFFERS_SPEF $results/6_final.spef]
set tree_database [setting HOLD_BUFFERS_TREE_DB $results/4_cts.odb]
set logs [setting HOLD_BUFFERS_LOGS build/flow/meq_top/logs/asap7/meq_top/base]
set threads [setting HOLD_BUFFERS_THREADS 2]
set part [setting HOLD_BUFFERS_PART main]
file mkdir $out

set hold_name {(^|/)hold[0-9]+$}

# tree step: names of its hold buffers
if {$part eq "tree"} {
  must read_db $tree_database
  set file [open $out/tree_step.txt w]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp $hold_name $name]} {
      puts $file $name
    }
  }
  close $file
  exit 0
}

# timing parts: the corner and mode are in the part's name
if {$part ne "main"} {
  lassign [split $part .] corner mode
  if {$corner ni {slow fast} || $mode ni {flow func shift}} {
    stop "unknown part $part"
  }
  set platform [setting PLATFORM_DIR /opt/orfs/flow/platforms/asap7]
  set process [dict get {slow SS fast FF} $corner]
  set libraries {}
  foreach vt {LVT RVT SLVT} {
    foreach {group version} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
      lappend libraries $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_$version
    }
  }
  lappend libraries $platform/lib/NLDM/fakeram_256x64.lib build/flow/meq_top/lane/meq_lane_$corner.lib
  set sdc constraints/meq_top.$mode.sdc
  foreach file [concat [list $database $spef $sdc] $libraries] {
    if {![file readable $file]} {
      stop "missing input $file"
    }
  }
  suppress_msg 1212
  foreach library $libraries {
    must read_liberty $library
  }
  must read_db $database

  # the hold buffers
  set buffers {}
  foreach cell [get_cells *] {
    set name [get_full_name $cell]
    if {![regexp $hold_name $name]} continue
    set lib_cell [get_lib_cells -of_objects $cell]
    if {![get_property $lib_cell is_buffer]} {
      stop "$name is named as a hold buffer but its cell [get_property $lib_cell name] is no buffer"
    }
    lappend buffers $cell
  }
  if {[llength $buffers] == 0} {
    stop "no hold buffer (no cell named hold<N>) in $database"
  }
  puts "hold_buffers: $part: [llength $buffers] hold buffers in $database"

  must read_spef $spef
  set ::clock_tree_built 1
  must read_sdc $sdc
  sta::worst_slack_cmd min

  # clock arrival at every register, lane and SRAM clock pin: rising edge,
  # early and late, ps
  set file [open $out/$part.clocks.tsv w]
  foreach pin [all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} continue
        set time [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
        set key [list $clock $side]
        if {![dict exists $times $key]} {
          dict set times $key $time
        } else {
          dict set times $key [tcl::mathfunc::$side $time [dict get $times $key]]
        }
      }
      $paths finish
    }
    dict for {key time} $times {
      puts $file "[get_full_name $pin]\t[join $key \t]\t[ps $time]"
    }
  }
  close $file
  if {$corner eq "slow"} {
    exit 0
  }

  # every endpoint path through each buffer's output, worst first per endpoint
  set registers {}
  foreach instance [all_registers -cells] {
    dict set registers [get_full_name $instance] 1
  }

  proc describe {pin} {
    if {[get_property $pin is_port]} {
      return [list port [regsub {\[[0-9]+\]$} [get_full_name $pin] {}]]
    }
    set instance [$pin instance]
    set cell [get_property $instance ref_name]
    set base [regsub {\[[0-9]+\]$} [get_property $pin lib_pin_name] {}]
    if {$cell eq "meq_lane"} {
      return [list lane $base]
    }
    if {[string match fakeram* $cell]} {
      return [list sram $base]
    }
    if {[dict exists $::registers [get_full_name $instance]]} {
      return [list register $base]
    }
    return [list other "$cell/$base"]
  }

  proc launch_clock_pin {pin} {
    if {[get_property $pin is_port]} {
      return ""
    }
    set vertex [lindex [$pin vertices] 0]
    set found ""
    set edges [$vertex in_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] eq "Reg Clk to Q"} {
        set found [get_full_name [$edge from_pin]]
      }
    }
    $edges finish
    return $found
  }

  # path ends are read as they come; a pin slack query can free them, so the
  # endpoints' own slacks are read after the last search
  set rows {}
  set done 0
  foreach cell $buffers {
    set name [get_full_name $cell]
    set lib_cell [get_lib_cells -of_objects $cell]
    set fields [list $name [get_property $lib_cell name] [get_property $lib_cell area]]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set ends [find_timing_paths -through $output -path_delay min -group_path_count 1000000 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
      lappend rows [list {*}$fields none]
    }
    foreach end $ends {
      set start_pin [get_property $end startpoint]
      set end_pin [get_property $end endpoint]
      # hold buffers on the path and their delay (input pin to output pin)
      set on_path 0
      set hold_delay 0.0
      set previous ""
      foreach point [get_property $end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {[regexp $hold_name [get_full_name [$pin instance]]] && [get_property $pin direction] eq "output"} {
          incr on_path
          set hold_delay [expr {$hold_delay + $arrival - $previous}]
        }
        set previous $arrival
      }
      set launch [get_property $end startpoint_clock]
      set capture [get_property $end endpoint_clock]
      set capture_pin [get_property $end endpoint_clock_pin]
      lappend rows [list {*}$fields [get_full_name $start_pin] {*}[describe $start_pin] \
        [expr {$launch eq "" ? "none" : [get_property $launch full_name]}] [launch_clock_pin $start_pin] \
        [get_full_name $end_pin] {*}[describe $end_pin] \
        [expr {$capture eq "" ? "none" : [get_property $capture full_name]}] \
        [expr {$capture_pin eq "" ? "" : [get_full_name $capture_pin]}] \
        [format %.1f [get_property $end slack]] $end_pin $on_path [format %.1f $hold_delay]]
    }
    incr done
    if {$done % 500 == 0} {
      puts "hold_buffers: $part: $done buffers traced"
    }
  }

  set file [open $out/$part.paths.tsv w]
  puts $file [join {buffer cell area start start_type start_pin launch_clock launch_clock_pin end end_type end_pin \
    capture_clock capture_clock_pin path_slack endpoint_slack hold_buffers_on_path hold_delay} \t]
  set endpoint_slack {}
  foreach row $rows {
    if {[llength $row] > 4} {
      set end_pin [lindex $row end-2]
      if {![dict exists $endpoint_slack $end_pin]} {
        dict set endpoint_slack $end_pin [format %.1f [get_property $end_pin slack_min]]
      }
      lset row end-2 [dict get $endpoint_slack $end_pin]
    }
    puts $file [join $row \t]
  }
  close $file
  exit 0
}

# main session: the parts, one session each
set parts {fast.flow tree fast.func fast.shift slow.func}
set command [list [setting HOLD_BUFFERS_TOOL openroad] -no_splash -no_init -exit -threads $threads [info script]]
foreach part $parts {
  set log $out/$part.log
  set start [clock seconds]
  set ::env(HOLD_BUFFERS_PART) $part
  set code 0
  if {[catch {exec {*}$command > $log 2>@1} message]} {
    set code 1
    if {[lindex $::errorCode 0] eq "CHILDSTATUS"} {
      set code [lindex $::errorCode 2]
    }
  }
  set verdict ""
  foreach line [split [must exec cat $log] \n] {
    if {[string match "hold_buffers: ERROR*" $line]} {
      set verdict $line
    }
  }
  puts "hold_buffers: part $part exit $code after [expr {[clock seconds] - $start}] s ($log)"
  if {$code != 0} {
    stop "part $part failed[expr {$verdict eq "" ? "" : ": [string range $verdict 20 end]"}]"
  }
}
unset ::env(HOLD_BUFFERS_PART)

# the flow's own count: buffers the hold repair sessions inserted
set logged {}
foreach stem {4_2_hold_fast 4_3_hold_slow 5_1_hold_fast 5_1_hold_slow} {
  set file $logs/$stem.log
  if {![file readable $file]} {
    stop "missing log $file"
  }
  set text [must exec cat $file]
  if {[regexp {Inserted ([0-9]+) hold buffers} $text -> count]} {
    dict set logged $stem $count
  } elseif {[string match "*No hold violations found*" $text]} {
    dict set logged $stem 0
  } else {
    stop "$file says neither how many hold buffers it inserted nor that it found no violation"
  }
}

set tree_names {}
foreach name [split [string trim [must exec cat $out/tree_step.txt]] \n] {
  dict set tree_names $name 1
}

# paths of each fast part: buffer -> list of rows
proc read_paths {file} {
  set rows {}
  set handle [open $file]
  set header [split [gets $handle] \t]
  while {[gets $handle line] >= 0} {
    set fields [split $line \t]
    set row {}
    foreach key $header value $fields {
      dict set row $key $value
    }
    dict lappend rows [dict get $row buffer] $row
  }
  close $handle
  return $rows
}

# clock arrivals: {pin clock side} -> ps
proc read_clocks {file} {
  set times {}
  foreach line [split [string trim [must exec cat $file]] \n] {
    lassign [split $line \t] pin clock side time
    dict set times [list $pin $clock $side] $time
  }
  return $times
}

set paths {}
foreach mode {flow func shift} {
  dict set paths $mode [read_paths $out/fast.$mode.paths.tsv]
}
set arrivals [dict create fast [read_clocks $out/fast.func.clocks.tsv] slow [read_clocks $out/slow.func.clocks.tsv]]

# lane insertion delay from the pin to its registers (the lane's own report)
set insertion {}
foreach corner {fast slow} {
  set file build/flow/meq_top/lane/meq_lane_$corner.insertion
  if {![file readable $file]} {
    stop "missing input $file"
  }
  foreach line [split [must exec cat $file] \n] {
    if {[regexp {^(clk_\S+)\s+([0-9.]+)} $line -> clock time]} {
      dict set insertion $corner $clock $time
    }
  }
}

proc kind {row} {
  set start [dict get $row start_type]
  set start_pin [dict get $row start_pin]
  set end [dict get $row end_type]
  set end_pin [dict get $row end_pin]
  if {($end eq "register" && $end_pin eq "SE") || ($end eq "lane" && $end_pin in {scan_en scan_mode})
      || ($start eq "port" && $start_pin in {scan_en scan_mode})} {
    return "scan enable"
  }
  if {($end eq "register" && $end_pin eq "SI") || ($end eq "lane" && $end_pin eq "scan_in")
      || ($end eq "port" && $end_pin eq "scan_out") || ($start eq "port" && $start_pin eq "scan_in")
      || ($start eq "lane" && $start_pin eq "scan_out")} {
    return "scan chain"
  }
  if {$start eq "sram" || $end eq "sram"} {
    return "SRAM"
  }
  if {$start eq "port" || $end eq "port"} {
    return "port"
  }
  set pair "$start $end"
  if {$pair eq "lane register" && $end_pin eq "D"} {
    return "lane output to top register"
  }
  if {$pair eq "register lane"} {
    return "top register to lane input"
  }
  if {$pair eq "register register" && $end_pin eq "D"} {
    return "top register to top register"
  }
  if {$pair eq "lane lane"} {
    return "lane output to lane input"
  }
  return ""
}

proc worst {rows} {
  set found ""
  foreach row $rows {
    if {[dict get $row start] eq "none"} continue
    if {$found eq "" || [dict get $row path_slack] < [dict get $found path_slack]} {
      set found $row
    }
  }
  return $found
}

proc pair {row} {
  if {$row eq ""} {
    return "not timed"
  }
  return "[dict get $row launch_clock] -> [dict get $row capture_clock]"
}

# register arrival, midway between early and late: the clock pin's, and a
# lane's own tree beyond it
proc arrival {corner pin clock} {
  set times {}
  foreach side {min max} {
    set key [list $pin $clock $side]
    if {$pin eq "" || ![dict exists $::arrivals $corner $key]} {
      return ""
    }
    lappend times [dict get $::arrivals $corner $key]
  }
  set time [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
  if {[regexp {^u_lane[0-9]+/(clk_\S+)$} $pin -> lane_clock]} {
    set time [expr {$time + [dict get $::insertion $corner $lane_clock]}]
  }
  return $time
}

set flow_paths [dict get $paths flow]
set buffer_names [lsort -dictionary [dict keys $flow_paths]]
foreach mode {func shift} {
  set names [lsort -dictionary [dict keys [dict get $paths $mode]]]
  if {$names ne $buffer_names} {
    stop "the $mode part found other hold buffers than the flow part"
  }
}

set classes {}
set details {}
set unclassified {}
set mixed 0
set per_buffer [open $out/buffers.csv w]
puts $per_buffer "buffer,cell,area_um2,stage,kind,start,end,flow_pair,flow_slack_ps,func_pair,func_slack_ps,shift_pair,shift_slack_ps,endpoints,hold_buffers_on_path"
foreach name $buffer_names {
  set rows [dict get $flow_paths $name]
  set row [worst $rows]
  set first [lindex $rows 0]
  set area [dict get $first area]
  set cell [dict get $first cell]
  set stage [expr {[dict exists $tree_names [string map {\\ {}} $name]] ? "tree" : "global route"}]
  if {$row eq ""} {
    lappend unclassified "$name (no timed path in the flow's constraints)"
    continue
  }
  set kind [kind $row]
  if {$kind eq ""} {
    lappend unclassified "$name ([dict get $row start] -> [dict get $row end])"
    continue
  }
  set kinds {}
  foreach other $rows {
    if {[dict get $other start] ne "none"} {
      dict set kinds [kind $other] 1
    }
  }
  if {[dict size $kinds] > 1} {
    incr mixed
  }
  set func [worst [dict get $paths func $name]]
  set shift [worst [dict get $paths shift $name]]
  set key [list $kind [pair $row] [pair $func] [pair $shift]]
  dict lappend classes $key [dict create name $name area $area stage $stage flow $row func $func shift $shift]
  set detail "[dict get $row start_type] [dict get $row start_pin] -> [dict get $row end_type] [dict get $row end_pin]"
  dict lappend details [list $kind [pair $row] $detail] $area
  set slack [list]
  foreach mode_row [list $func $shift] {
    lappend slack [expr {$mode_row eq "" ? "" : [dict get $mode_row path_slack]}]
  }
  puts $per_buffer [join [list $name $cell $area $stage "\"$kind\"" [dict get $row start] [dict get $row end] \
    "\"[pair $row]\"" [dict get $row path_slack] "\"[pair $func]\"" [lindex $slack 0] \
    "\"[pair $shift]\"" [lindex $slack 1] [llength $rows] [dict get $row hold_buffers_on_path]] ,]
}
close $per_buffer
if {[llength $unclassified] > 0} {
  foreach item [lrange $unclassified 0 19] {
    puts "hold_buffers: unclassified $item"
  }
  stop "[llength $unclassified] hold buffers could not be classified"
}

# the counts by class
proc fmt {value} {
  return [expr {$value eq "" ? "" : [format %.1f $value]}]
}
proc mean {values} {
  if {[llength $values] == 0} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
proc least {values} {
  if {[llength $values] == 0} {
    return ""
  }
  return [tcl::mathfunc::min {*}$values]
}

set csv [open $out/hold_buffers.csv w]
puts $csv [join {kind flow_pair func_pair shift_pair buffers tree_step global_route area_um2 \
  flow_worst_path_slack_ps flow_worst_slack_without_buffers_ps hold_buffers_on_path \
  func_worst_endpoint_slack_ps func_worst_path_slack_ps shift_worst_endpoint_slack_ps shift_worst_path_slack_ps \
  launch_ff_ps capture_ff_ps launch_ss_ps capture_ss_ps} ,]
set summary {}
foreach key [lsort -dictionary [dict keys $classes]] {
  set members [dict get $classes $key]
  set area 0.0
  set tree 0
  set values {flow_path {} flow_without {} on_path {} func_end {} func_path {} shift_end {} shift_path {}
    launch_fast {} capture_fast {} launch_slow {} capture_slow {}}
  foreach member $members {
    set area [expr {$area + [dict get $member area]}]
    if {[dict get $member stage] eq "tree"} {
      incr tree
    }
    set row [dict get $member flow]
    dict lappend values flow_path [dict get $row path_slack]
    dict lappend values flow_without [expr {[dict get $row path_slack] - [dict get $row hold_delay]}]
    dict lappend values on_path [dict get $row hold_buffers_on_path]
    foreach mode {func shift} {
      set mode_row [dict get $member $mode]
      if {$mode_row eq ""} continue
      dict lappend values ${mode}_end [dict get $mode_row endpoint_slack]
      dict lappend values ${mode}_path [dict get $mode_row path_slack]
    }
    foreach corner {fast slow} {
      foreach side {launch capture} {
        set time [arrival $corner [dict get $row ${side}_clock_pin] [dict get $row ${side}_clock]]
        if {$time ne ""} {
          dict lappend values ${side}_$corner $time
        }
      }
    }
  }
  set count [llength $members]
  set fields [list {*}[lmap item $key {string cat \" $item \"}] $count $tree [expr {$count - $tree}] [format %.4f $area]]
  lappend fields [fmt [least [dict get $values flow_path]]] [fmt [least [dict get $values flow_without]]] \
    [fmt [mean [dict get $values on_path]]]
  foreach item {func_end func_path shift_end shift_path} {
    lappend fields [fmt [least [dict get $values $item]]]
  }
  foreach item {launch_fast capture_fast launch_slow capture_slow} {
    lappend fields [fmt [mean [dict get $values $item]]]
  }
  puts $csv [join $fields ,]
  lappend summary [list $key $count $area {*}[lrange $fields 8 end]]
}
close $csv

set details_file [open $out/details.csv w]
puts $details_file "kind,flow_pair,start_to_end,buffers,area_um2"
foreach key [lsort -dictionary [dict keys $details]] {
  set areas [dict get $details $key]
  puts $details_file "[join [lmap item $key {string cat \" $item \"}] ,],[llength $areas],[format %.4f [tcl::mathop::+ {*}$areas]]"
}
close $details_file

# summary
set found [llength $buffer_names]
set tree_found 0
foreach name $buffer_names {
  if {[dict exists $tree_names [string map {\\ {}} $name]]} {
    incr tree_found
  }
}
set tree_logged [expr {[dict get $logged 4_2_hold_fast] + [dict get $logged 4_3_hold_slow]}]
set grt_logged [expr {[dict get $logged 5_1_hold_fast] + [dict get $logged 5_1_hold_slow]}]
puts "hold_buffers: $found hold buffers in $database: $tree_found from the tree step, [expr {$found - $tree_found}] from the global route"
puts "hold_buffers: the repair logs inserted $tree_logged at the tree step and $grt_logged at the global route ([expr {$tree_logged + $grt_logged}])"
if {$tree_found != $tree_logged || $found - $tree_found != $grt_logged} {
  puts "hold_buffers: the counts differ from the logs: [expr {$found - $tree_logged - $grt_logged}] in all"
} else {
  puts "hold_buffers: the counts agree with the logs"
}
puts "hold_buffers: $mixed buffers serve endpoints of more than one kind; each is counted under its worst path"
set layout "%-28s %-20s %-20s %-20s %5s %7s %7s %7s %7s %7s %7s %7s %7s %7s"
puts [format $layout kind flow func shift count area slack hold func shift launch capture launch capture]
puts [format $layout "" pair pair pair "" um2 without buffers end end FF FF SS SS]
foreach item $summary {
  lassign $item key count area flow_path flow_without on_path func_end func_path shift_end shift_path \
    launch_ff capture_ff launch_ss capture_ss
  puts [format $layout {*}$key $count [format %.3f $area] \
    $flow_without $on_path $func_end $shift_end $launch_ff $capture_ff $launch_ss $capture_ss]
}
puts "hold_buffers: classes in $out/hold_buffers.csv, buffers in $out/buffers.csv, start and end types in $out/details.csv"
exit 0
