# Floorplan rules of the top, read from a database (FLOORPLAN_ODB): lane row
# and orientation, SRAM orientation, channel widths, playback pin alignment.
# A channel is the free strip between a macro edge and the facing macro edge
# or core edge, measured across its width, wherever it is at least as long as
# it is wide and at least a row high (a narrower one holds no cell). A gap of
# the SRAM row at least an SRAM pair wide is an open area where the top's
# logic stands; it is reported, not counted as a channel.

read_db $::env(FLOORPLAN_ODB)
set block [ord::get_db_block]
set channel_limit 12.0
set lane_grid 0.432
set row_height 0.27
set failures 0

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc report {rule ok text} {
  global failures
  puts [format "%-4s %-18s %s" [expr {$ok ? "PASS" : "FAIL"}] $rule $text]
  if {!$ok} {
    incr failures
  }
}

proc on_grid {value grid} {
  set steps [expr {$value / $grid}]
  return [expr {abs($steps - round($steps)) < 1e-6}]
}

set core [box_um [$block getCoreArea]]
lassign $core core_x0 core_y0 core_x1 core_y1

# macros by kind
set lanes [dict create]
set srams [dict create]
set macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "meq_lane" && [regexp {^u_lane(\d+)$} [$inst getName] -> index]} {
    dict set lanes $index $inst
  } elseif {$master eq "fakeram_256x64"} {
    dict set srams [$inst getName] $inst
  }
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# lane row: lanes 0 to 7 from west to east, orientation N, one height, on the grid
set ok [expr {[lsort -integer [dict keys $lanes]] eq {0 1 2 3 4 5 6 7}}]
set text "[dict size $lanes] lanes"
if {$ok} {
  set previous ""
  set pitches {}
  foreach index {0 1 2 3 4 5 6 7} {
    set inst [dict get $lanes $index]
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    if {[$inst getOrient] ne "R0"} {
      set ok 0
      append text ", lane $index in [$inst getOrient]"
    }
    if {![on_grid $x0 $lane_grid] || ![on_grid [expr {$y0 - $core_y0}] 0.27]} {
      set ok 0
      append text ", lane $index off the grid at ($x0, $y0)"
    }
    if {$previous ne ""} {
      lassign $previous px0 py0 px1 py1
      if {$x0 <= $px0 || abs($y0 - $py0) > 1e-6} {
        set ok 0
        append text ", lane $index out of the row"
      }
      lappend pitches [format %.3f [expr {$x0 - $px0}]]
    }
    set previous [list $x0 $y0 $x1 $y1]
  }
  append text ", pitch [lsort -unique $pitches] um"
}
report lanes $ok "$text (west to east, orientation N, x on $lane_grid um, y on rows)"

# channels between lanes hold no cell
set lane_gaps {}
foreach index {0 1 2 3 4 5 6} {
  if {![dict exists $lanes $index] || ![dict exists $lanes [expr {$index + 1}]]} continue
  lassign [box_um [[dict get $lanes $index] getBBox]] ax0 ay0 ax1 ay1
  lassign [box_um [[dict get $lanes [expr {$index + 1}]] getBBox]] bx0 by0 bx1 by1
  lappend lane_gaps [list $ax1 [expr {max($ay0, $by0)}] $bx0 [expr {min($ay1, $by1)}]]
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  foreach gap $lane_gaps {
    lassign $gap gx0 gy0 gx1 gy1
    if {$x1 > $gx0 + 1e-6 && $x0 < $gx1 - 1e-6 && $y1 > $gy0 + 1e-6 && $y0 < $gy1 - 1e-6} {
      incr intruders
    }
  }
}
set widths [lsort -unique [lmap gap $lane_gaps {format %.3f [expr {[lindex $gap 2] - [lindex $gap 0]}]}]]
report lane_channels [expr {$intruders == 0 && [llength $lane_gaps] == 7}] \
  "[llength $lane_gaps] channels of $widths um, $intruders cells in them"

# an SRAM's pins are on its master's west edge: west in R0, east in MY
proc pin_side {inst} {
  return [dict get {R0 west MY east MX west R180 east} [$inst getOrient]]
}

# the free strip from one side of a box to the nearest facing macro or the core
# edge, sampled along the side and merged into segments
proc facing {inst side macros core} {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  lassign $core cx0 cy0 cx1 cy1
  set step 0.25
  switch $side {
    west {set along [list $y0 $y1]; set edge $x0}
    east {set along [list $y0 $y1]; set edge $x1}
    south {set along [list $x0 $x1]; set edge $y0}
    north {set along [list $x0 $x1]; set edge $y1}
  }
  lassign $along a0 a1
  set segments {}
  for {set position [expr {$a0 + $step / 2}]} {$position < $a1} {set position [expr {$position + $step}]} {
    switch $side {
      west {set depth [expr {$edge - $cx0}]; set other "core west"}
      east {set depth [expr {$cx1 - $edge}]; set other "core east"}
      south {set depth [expr {$edge - $cy0}]; set other "core south"}
      north {set depth [expr {$cy1 - $edge}]; set other "core north"}
    }
    foreach macro $macros {
      if {$macro eq $inst} continue
      lassign [box_um [$macro getBBox]] mx0 my0 mx1 my1
      switch $side {
        west {set hit [expr {$position > $my0 && $position < $my1 && $mx1 <= $edge + 1e-6}]; set distance [expr {$edge - $mx1}]}
        east {set hit [expr {$position > $my0 && $position < $my1 && $mx0 >= $edge - 1e-6}]; set distance [expr {$mx0 - $edge}]}
        south {set hit [expr {$position > $mx0 && $position < $mx1 && $my1 <= $edge + 1e-6}]; set distance [expr {$edge - $my1}]}
        north {set hit [expr {$position > $mx0 && $position < $mx1 && $my0 >= $edge - 1e-6}]; set distance [expr {$my0 - $edge}]}
      }
      if {$hit && $distance < $depth} {
        set depth $distance
        set other [string map {\\ {}} [$macro getName]]
      }
    }
    set depth [format %.3f $depth]
    set last [lindex $segments end]
    if {$last ne "" && [lindex $last 0] eq $other && [lindex $last 1] == $depth &&
        abs([lindex $last 3] - ($position - $step / 2)) < 1e-6} {
      lset segments end 3 [expr {$position + $step / 2}]
    } else {
      lappend segments [list $other $depth [expr {$position - $step / 2}] [expr {$position + $step / 2}]]
    }
  }
  return $segments
}

# SRAMs: pins facing the pins of another SRAM across a channel
set text ""
set ok [expr {[dict size $srams] == 10}]
set pairs {}
dict for {name inst} $srams {
  if {[$inst getOrient] ni {R0 MY}} {
    set ok 0
    append text " [string map {\\ {}} $name] in [$inst getOrient];"
    continue
  }
  set side [pin_side $inst]
  set facing_pins 0
  foreach segment [facing $inst $side $macros $core] {
    lassign $segment other depth
    if {[dict exists $srams $other]} {
      set partner [dict get $srams $other]
      if {[pin_side $partner] eq [dict get {west east east west} $side] && $depth <= $channel_limit} {
        set facing_pins 1
        lappend pairs [lsort [list [string map {\\ {}} $name] $other]]
      }
    }
  }
  if {!$facing_pins} {
    set ok 0
    append text " [string map {\\ {}} $name] pins face no SRAM's pins;"
  }
}
report srams $ok "[dict size $srams] SRAMs in [llength [lsort -unique $pairs]] face-to-face pairs\
  (orientation N or MY, pins facing across at most $channel_limit um)$text"

# open areas of the SRAM row: gaps between SRAMs at least a pair wide, down
# to the lanes, where the top's logic is placed
set row [lsort -real -index 0 [lmap inst [dict values $srams] {box_um [$inst getBBox]}]]
set sram_box [lindex $row 0]
set pair_width [expr {2 * ([lindex $sram_box 2] - [lindex $sram_box 0])}]
set lane_top [expr {max([lindex [box_um [[dict get $lanes 0] getBBox]] 3], $core_y0)}]
set open_areas {}
for {set i 1} {$i < [llength $row]} {incr i} {
  set gap [expr {[lindex $row $i 0] - [lindex $row [expr {$i - 1}] 2]}]
  if {$gap >= $pair_width} {
    lappend open_areas [list [lindex $row [expr {$i - 1}] 2] $lane_top [lindex $row $i 0] $core_y1]
  }
}

# channels around every macro
set channels [dict create]
set open_pieces 0
foreach inst $macros {
  foreach side {west east south north} {
    foreach segment [facing $inst $side [lsort $macros] $core] {
      lassign $segment other depth start end
      set length [expr {$end - $start}]
      if {$depth < $row_height || $length < $depth} continue
      switch $side {
        west {set gap [list [expr {[lindex [box_um [$inst getBBox]] 0] - $depth}] $start [lindex [box_um [$inst getBBox]] 0] $end]}
        east {set gap [list [lindex [box_um [$inst getBBox]] 2] $start [expr {[lindex [box_um [$inst getBBox]] 2] + $depth}] $end]}
        south {set gap [list $start [expr {[lindex [box_um [$inst getBBox]] 1] - $depth}] $end [lindex [box_um [$inst getBBox]] 1]]}
        north {set gap [list $start [lindex [box_um [$inst getBBox]] 3] $end [expr {[lindex [box_um [$inst getBBox]] 3] + $depth}]]}
      }
      lassign $gap gx0 gy0 gx1 gy1
      # pieces are sampled at 0.25 um steps along the edge, so their ends
      # may pass an SRAM's edge by one step
      set in_open_area 0
      foreach open_area $open_areas {
        if {$gx0 >= [lindex $open_area 0] - 0.25 && $gx1 <= [lindex $open_area 2] + 0.25 &&
            $gy0 >= [lindex $open_area 1] - 0.25 && $gy1 <= [lindex $open_area 3] + 0.25} {
          set in_open_area 1
        }
      }
      if {$in_open_area} {
        incr open_pieces
        continue
      }
      set key [lsort [list [string map {\\ {}} [$inst getName]] $other]]
      lappend key $depth
      dict set channels $key [format "%.3f um between %s and %s at (%.1f, %.1f)-(%.1f, %.1f)" \
        $depth [lindex $key 0] [lindex $key 1] $gx0 $gy0 $gx1 $gy1]
    }
  }
}
set widest 0
dict for {key text} $channels {
  set depth [lindex $key 2]
  set widest [expr {max($widest, $depth)}]
  if {$depth > $channel_limit + 1e-6} {
    report channel 0 $text
  }
}
report channels [expr {$widest <= $channel_limit + 1e-6}] \
  "[dict size $channels] channels, widest [format %.3f $widest] um (limit $channel_limit um)"
foreach text [lsort -dictionary [dict values $channels]] {
  puts "     channel $text"
}
foreach open_area $open_areas {
  lassign $open_area ox0 oy0 ox1 oy1
  puts [format "INFO open_area          SRAM row (%.1f, %.1f)-(%.1f, %.1f), %.1f x %.1f um" \
    $ox0 $oy0 $ox1 $oy1 [expr {$ox1 - $ox0}] [expr {$oy1 - $oy0}]]
}
puts "INFO open_area          $open_pieces macro edge pieces in open areas"

# playback pins straight under their lane's own pins
set misaligned {}
set count 0
dict for {index inst} $lanes {
  set pairs [list pb_valid "pb_valid\[$index\]" pb_ready "pb_ready\[$index\]"]
  for {set bit 0} {$bit < 10} {incr bit} {
    lappend pairs "pb_data\[$bit\]" "pb_data\[[expr {10 * $index + $bit}]\]"
  }
  foreach {term port} $pairs {
    set iterm [$inst findITerm $term]
    set bterm [$block findBTerm $port]
    if {$iterm eq "NULL" || $bterm eq "NULL"} {
      lappend misaligned $port
      continue
    }
    lassign [box_um [$iterm getBBox]] ix0 iy0 ix1 iy1
    lassign [box_um [$bterm getBBox]] px0 py0 px1 py1
    if {abs(($ix0 + $ix1) - ($px0 + $px1)) > 0.002 || $py0 > $core_y0 + 1e-6} {
      lappend misaligned $port
    }
    incr count
  }
}
report playback_pins [expr {[llength $misaligned] == 0 && $count == 96}] \
  "$count pb_ pins on the south edge under their lanes' pins[expr {[llength $misaligned] ? ", misaligned: $misaligned" : ""}]"

puts "check_floorplan: [expr {$failures ? "FAIL ($failures)" : "PASS"}]"
if {$failures} {
  exit 1
}
