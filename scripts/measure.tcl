# Utilization, threshold-voltage shares and, at the top, macro channel widths
# of one placed or final database (openroad -no_init -exit, from the checkout's
# root). MEASURE_ODB names the database and MEASURE_OUT the folder for the
# report and CSV. An input that can't be read stops the run with exit code 2;
# a missed limit gives exit code 1.

proc stop {message} {
  puts "measure: ERROR $message"
  exit 2
}

foreach name {MEASURE_ODB MEASURE_OUT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    stop "$name is not set"
  }
}
set odb $::env(MEASURE_ODB)
set out $::env(MEASURE_OUT)
if {![file readable $odb]} {
  stop "missing database $odb"
}
if {[catch {read_db $odb} message]} {
  stop "read_db $odb: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "$odb holds no block"
}
set design [$block getName]
set stage [file rootname [file tail $odb]]
set units [$block getDbUnitsPerMicron]
set utilization_target 58.0
set utilization_tolerance 3.0
set slvt_limit 35.0
set channel_limit 12.0
set misses {}
file mkdir $out
set name $out/$design.$stage
file delete -force $name.csv $name.rpt

proc area_um2 {width height} {
  return [expr {double($width) * $height / $::units / $::units}]
}

# instances by kind
# Fill is FILLER* and DECAP* (both CORE SPACER in ASAP7, and the flow's fill
# list holds both), taps are CORE WELLTAP. Everything else of class CORE is a
# standard cell, ties and clock, hold and port buffers included.
set area {cells 0.0 taps 0.0 decap 0.0 filler 0.0}
set count {cells 0 taps 0 decap 0 filler 0 unplaced 0}
set vt {L 0 R 0 SL 0 other 0}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  set type [$master getType]
  if {![string match CORE* $type]} continue
  if {![$inst isPlaced]} {
    dict incr count unplaced
    continue
  }
  set master_name [$master getName]
  if {[string match DECAP* $master_name]} {
    set kind decap
  } elseif {$type eq "CORE_SPACER"} {
    set kind filler
  } elseif {$type eq "CORE_WELLTAP"} {
    set kind taps
  } else {
    set kind cells
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master_name -> tag]} {
      dict incr vt $tag
    } else {
      dict incr vt other
    }
  }
  dict incr count $kind
  dict set area $kind [expr {[dict get $area $kind] + [area_um2 [$master getWidth] [$master getHeight]]}]
}
if {[dict get $count cells] == 0} {
  stop "$odb has no placed standard cells"
}

# core area less the macros' footprints inside it
set core [$block getCoreArea]
set core_area [area_um2 [$core dx] [$core dy]]
set macro_area 0.0
foreach inst $macros {
  set box [$inst getBBox]
  set width [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
  set height [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
  if {$width > 0 && $height > 0} {
    set macro_area [expr {$macro_area + [area_um2 $width $height]}]
  }
}
set free_area [expr {$core_area - $macro_area}]
if {$free_area <= 0} {
  stop "no free core area: core $core_area um2, macros $macro_area um2"
}

set csv [open $name.csv w]
puts $csv "figure,value,limit,result"
proc row {figure value {limit ""} {result ""}} {
  set fields {}
  foreach field [list $figure $value $limit $result] {
    if {[regexp {[,"]} $field]} {
      set field "\"[string map {\" \"\"} $field]\""
    }
    lappend fields $field
  }
  puts $::csv [join $fields ,]
}
set report [open $name.rpt w]
puts $report "Measurement of $design, $odb"
puts $report ""

row design $design
row stage $stage
row core_um2 [format %.2f $core_area]
row macro_um2 [format %.2f $macro_area]
row free_core_um2 [format %.2f $free_area]
foreach kind {cells taps decap filler} {
  row ${kind}_count [dict get $count $kind]
  row ${kind}_um2 [format %.2f [dict get $area $kind]]
}
row unplaced_cells [dict get $count unplaced]
puts $report [format "core %.2f um2, macros %d covering %.2f um2, free %.2f um2" $core_area [llength $macros] \
  $macro_area $free_area]
puts $report [format "standard cells %d (%.2f um2), taps %d (%.2f um2), decap %d (%.2f um2), filler %d (%.2f um2), unplaced %d" \
  [dict get $count cells] [dict get $area cells] [dict get $count taps] [dict get $area taps] \
  [dict get $count decap] [dict get $area decap] [dict get $count filler] [dict get $area filler] \
  [dict get $count unplaced]]
if {[dict get $count unplaced]} {
  lappend misses "[dict get $count unplaced] standard cells are not placed"
}

# utilization over the free core area
# The judged figure counts standard cells and taps, as the lane's floorplan
# check does, and leaves out decap and filler, which only fill free rows.
puts $report ""
puts $report "Utilization over the core area less macros"
set sums [list \
  cells [dict get $area cells] \
  cells_taps [expr {[dict get $area cells] + [dict get $area taps]}] \
  cells_taps_decap [expr {[dict get $area cells] + [dict get $area taps] + [dict get $area decap]}] \
  all [expr {[dict get $area cells] + [dict get $area taps] + [dict get $area decap] + [dict get $area filler]}]]
set labels {cells "standard cells" cells_taps "standard cells and taps" \
  cells_taps_decap "standard cells, taps and decap" all "all, filler included"}
set judged [expr {[llength $macros] == 0}]
foreach {key sum} $sums {
  set percent [expr {100.0 * $sum / $free_area}]
  if {$key eq "cells_taps" && $judged} {
    set ok [expr {abs($percent - $utilization_target) <= $utilization_tolerance}]
    row utilization_${key}_pct [format %.2f $percent] "$utilization_target +/- $utilization_tolerance" \
      [expr {$ok ? "met" : "MISSED"}]
    puts $report [format "  %-32s %6.2f%%  target %.0f%% +/- %.0f: %s" [dict get $labels $key] $percent \
      $utilization_target $utilization_tolerance [expr {$ok ? "met" : "MISSED"}]]
    if {!$ok} {
      lappend misses [format "utilization %.2f%%, target %.0f%% +/- %.0f" $percent $utilization_target $utilization_tolerance]
    }
  } else {
    row utilization_${key}_pct [format %.2f $percent]
    puts $report [format "  %-32s %6.2f%%" [dict get $labels $key] $percent]
  }
}
if {!$judged} {
  puts $report "  The 58% target is the lane's; a level with macros is reported only."
}

# threshold voltage shares of the standard cells, taps, decap and filler left out
set total [dict get $count cells]
puts $report ""
puts $report "Threshold voltage of the $total standard cells (taps, decap and filler left out)"
foreach {tag label} {L LVT R RVT SL SLVT other "no Vt suffix"} {
  set percent [expr {100.0 * [dict get $vt $tag] / $total}]
  if {$tag eq "SL"} {
    set ok [expr {$percent <= $slvt_limit}]
    row slvt_pct [format %.2f $percent] "<= $slvt_limit" [expr {$ok ? "met" : "MISSED"}]
    puts $report [format "  %-14s %6d  %6.2f%%  limit %.0f%%: %s" $label [dict get $vt $tag] $percent $slvt_limit \
      [expr {$ok ? "met" : "MISSED"}]]
    if {!$ok} {
      lappend misses [format "SLVT %.2f%% of cells, limit %.0f%%" $percent $slvt_limit]
    }
  } else {
    row [string tolower [string map {" " _} $label]]_pct [format %.2f $percent]
    puts $report [format "  %-14s %6d  %6.2f%%" $label [dict get $vt $tag] $percent]
  }
  row [string tolower [string map {" " _} $label]]_count [dict get $vt $tag]
}

# Channels between macros, at a level with lanes. The top's floorplan check
# measures them; its listing is read here, and its own verdict is not.
# names as the check prints them, without escapes
set lanes {}
set srams {}
foreach inst $macros {
  switch [[$inst getMaster] getName] {
    meq_lane {lappend lanes [string map {\\ {}} [$inst getName]]}
    fakeram_256x64 {lappend srams [string map {\\ {}} [$inst getName]]}
  }
}
puts $report ""
if {[llength $lanes]} {
  set checker [file join [file dirname [file normalize [info script]]] .. flow meq_top check_floorplan.tcl]
  if {![file readable $checker]} {
    stop "missing $checker"
  }
  set ::env(FLOORPLAN_ODB) [file normalize $odb]
  catch {exec [info nameofexecutable] -no_init -no_splash -exit $checker 2>@1} listing
  if {![regexp -line {channels\s+(\d+) channels, widest ([\d.]+) um} $listing -> channel_count widest]} {
    stop "no channel summary in the output of $checker:\n$listing"
  }
  set kinds {}
  set parsed 0
  foreach {line width first second} [regexp -all -inline -line {^\s+channel ([\d.]+) um between (.+?) and (.+?) at \(.*$} $listing] {
    incr parsed
    set first_kind [expr {$first in $lanes ? "lane" : $first in $srams ? "sram" : [string match "core *" $first] ? "core" : "macro"}]
    set second_kind [expr {$second in $lanes ? "lane" : $second in $srams ? "sram" : [string match "core *" $second] ? "core" : "macro"}]
    set kind [join [lsort [list $first_kind $second_kind]] _]
    dict lappend kinds $kind [list $width $first $second]
  }
  if {$parsed != $channel_count} {
    stop "$checker counts $channel_count channels, $parsed were read from its listing"
  }
  puts $report "Channels between macros, from [file tail $checker]: $channel_count, limit $channel_limit um between macros"
  foreach kind {lane_lane sram_sram lane_sram core_lane core_sram lane_macro macro_sram core_macro macro_macro} {
    if {![dict exists $kinds $kind]} {
      row channels_$kind 0
      if {$kind in {lane_lane sram_sram}} {
        lappend misses "no channel $kind found"
      }
      continue
    }
    set widths [lmap channel [dict get $kinds $kind] {lindex $channel 0}]
    set widest [tcl::mathfunc::max {*}$widths]
    set judged [expr {![string match core* $kind]}]
    set ok [expr {$widest <= $channel_limit + 1e-6}]
    row channels_$kind [llength $widths]
    row channel_${kind}_widest_um $widest [expr {$judged ? "<= $channel_limit" : ""}] \
      [expr {$judged ? ($ok ? "met" : "MISSED") : ""}]
    puts $report [format "  %-12s %3d channels, %s um, widest %.3f um%s" $kind [llength $widths] \
      [join [lsort -real -unique $widths] ", "] $widest \
      [expr {$judged ? ($ok ? ": met" : ": MISSED") : " (to the core edge, reported only)"}]]
    if {$judged && !$ok} {
      lappend misses "channel $kind [format %.3f $widest] um, limit $channel_limit um"
    }
    foreach channel [lsort -real -decreasing -index 0 [dict get $kinds $kind]] {
      puts $report [format "      %8.3f um  %s | %s" {*}$channel]
    }
  }
} else {
  puts $report "Channels: $design holds no lane macros, so there are none to measure."
}

puts $report ""
foreach miss $misses {
  puts $report "MISSED $miss"
}
set verdict [expr {[llength $misses] ? "FAIL ([llength $misses] missed)" : "PASS"}]
puts $report "measure $design $stage: $verdict"
row verdict [expr {[llength $misses] ? "FAIL" : "PASS"}]
close $csv
close $report
set file [open $name.rpt]
puts [read $file]
close $file
if {[llength $misses]} {
  exit 1
}
