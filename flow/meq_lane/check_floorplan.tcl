set config [file join [file dirname [info script]] config.mk]
set failures 0

proc report {rule ok text} {
  global failures
  puts [format "%-4s %-18s %s" [expr {$ok ? "PASS" : "FAIL"}] $rule $text]
  if {!$ok} {
    incr failures
  }
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# a flow setting from the environment, else from the lane's config.mk, where
# a value that is a make expression counts as missing
proc flow_setting {name} {
  global config
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
    return [string trim $::env($name)]
  }
  set value ""
  set file [open $config]
  foreach line [split [read $file] \n] {
    if {[regexp "^\\s*(export\\s+)?$name\\s*\[:?\]?=\\s*(.*?)\\s*$" $line -> export found]} {
      set value $found
    }
  }
  close $file
  if {[string first "\$(" $value] >= 0} {
    return ""
  }
  return $value
}

proc names {objects} {
  set text [join [lrange $objects 0 4] ", "]
  if {[llength $objects] > 5} {
    append text ", ... ([llength $objects])"
  }
  return $text
}

# slow libraries first, so that the database links to them
set slow_libraries [flow_setting SLOW_LIB_FILES]
set libraries_read 0
if {$slow_libraries ne ""} {
  suppress_message STA 1212
  set libraries_read [expr {![catch {
    foreach library $slow_libraries {
      read_liberty $library
    }
  } library_error]}]
  unsuppress_message STA 1212
} else {
  set library_error "SLOW_LIB_FILES is neither in the environment nor set plainly in $config"
}

set_thread_count 1
read_db $::env(FLOORPLAN_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set die [$block getDieArea]
lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] die_x0 die_y0 die_x1 die_y1
set core [$block getCoreArea]

# utilization
# The footprint (master width x height) of every placed instance, standard
# cells, taps and macros alike, over the core area; fillers would count the
# free space, so they are left out. The lane has no placement blockage.
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isPlaced] || [$master getType] eq "CORE_SPACER"} continue
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * $used / $core_area}]
report utilization [expr {abs($utilization - 58.0) <= 3.0}] [format \
  "%.2f%% (cells, taps and macros %.1f um2 over core %.1f um2; target 58 +/- 3)" \
  $utilization [expr {$used / [$block getDbUnitsPerMicron] ** 2}] [expr {$core_area / [$block getDbUnitsPerMicron] ** 2}]]

# outline
set ratio [expr {double($die_y1 - $die_y0) / ($die_x1 - $die_x0)}]
report aspect_ratio [expr {abs($ratio - 2.0) <= 0.02}] [format "height / width %.4f (die %.3f x %.3f um; target 2 +/- 1%%)" \
  $ratio [um [expr {$die_x1 - $die_x0}]] [um [expr {$die_y1 - $die_y0}]]]

# signal pins: playback on the south edge, the rest on the north edge
set signal_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend signal_pins $bterm
  }
}
set south 0
set north 0
set wrong {}
foreach bterm $signal_pins {
  set name [$bterm getName]
  set side [expr {[string match pb_* $name] ? "south" : "north"}]
  set boxes [concat {*}[lmap bpin [$bterm getBPins] {$bpin getBoxes}]]
  set ok [expr {[llength $boxes] > 0}]
  foreach box $boxes {
    if {$side eq "south" && [$box yMin] != $die_y0 || $side eq "north" && [$box yMax] != $die_y1} {
      set ok 0
    }
  }
  if {$ok} {
    incr $side
  } else {
    lappend wrong "$name (not on the $side edge)"
  }
}
report pin_sides [expr {[llength $wrong] == 0}] \
  "$south pb_ pins on the south edge, $north other signal pins on the north edge[expr {[llength $wrong] ? "; [names $wrong]" : ""}]"

# clock pins in the middle third of the north edge
set third [expr {($die_x1 - $die_x0) / 3.0}]
set clocks {}
set wrong {}
foreach bterm $signal_pins {
  if {![string match clk_* [$bterm getName]]} continue
  set boxes [concat {*}[lmap bpin [$bterm getBPins] {$bpin getBoxes}]]
  set ok [expr {[llength $boxes] > 0}]
  foreach box $boxes {
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    if {[$box yMax] != $die_y1 || $x < $die_x0 + $third || $x > $die_x1 - $third} {
      set ok 0
    }
    lappend clocks [format "%s at x %.3f" [$bterm getName] [um $x]]
  }
  if {!$ok} {
    lappend wrong [$bterm getName]
  }
}
report clock_pins [expr {[llength $clocks] == 3 && [llength $wrong] == 0}] [format \
  "%s (middle third %.3f to %.3f um)%s" [join $clocks ", "] [um [expr {$die_x0 + $third}]] \
  [um [expr {$die_x1 - $third}]] [expr {[llength $wrong] ? "; outside: [join $wrong {, }]" : ""}]]

# routing layers: the flow's setting, the database's, pins, guides and supply wires
set top_layer [$tech findLayer M6]
set top_number [$top_layer getNumber]
set above {}
set setting [flow_setting MAX_ROUTING_LAYER]
if {$setting ne "M6"} {
  lappend above "MAX_ROUTING_LAYER '$setting'"
}
set block_layer [$block getMaxRoutingLayer]
if {$block_layer > [$top_layer getRoutingLevel]} {
  lappend above "database routing layers up to level $block_layer"
}
set pin_layers {}
foreach bterm $signal_pins {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      dict incr pin_layers [$layer getName]
      if {[$layer getNumber] > $top_number} {
        lappend above "pin [$bterm getName] on [$layer getName]"
      }
    }
  }
}
set guides 0
set wires 0
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    incr guides
    if {[[$guide getLayer] getNumber] > $top_number} {
      lappend above "guide of [$net getName] on [[$guide getLayer] getName]"
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      incr wires
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        set layer [$via getTopLayer]
      } else {
        set layer [$box getTechLayer]
      }
      if {[$layer getNumber] > $top_number} {
        lappend above "[$net getName] wire on [$layer getName]"
      }
    }
  }
}
set pin_text [join [lmap {layer count} $pin_layers {format "%d on %s" $count $layer}] ", "]
report routing_layers [expr {[llength $above] == 0}] \
  "MAX_ROUTING_LAYER $setting, signal pins $pin_text, $guides guides, $wires supply shapes, none above M6[expr {[llength $above] ? "; above: [names $above]" : ""}]"

# supply pins on M6
set text {}
set ok 1
foreach {name type} {VDD POWER VSS GROUND} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getSigType] ne $type} {
    set ok 0
    lappend text "no $type pin $name"
    continue
  }
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict incr layers [[$box getTechLayer] getName]
    }
  }
  if {![dict exists $layers M6] || [dict size $layers] != 1} {
    set ok 0
  }
  lappend text "$name [join [lmap {layer count} $layers {format "%d shapes on %s" $count $layer}] ", "]"
}
report supply_pins $ok [join $text "; "]

# placement and supply connections
set unplaced {}
set open_supplies {}
set supply_count 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    lappend unplaced [$inst getName]
  }
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    incr supply_count
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
report placement [expr {[llength $unplaced] == 0}] \
  "[expr {[llength [$block getInsts]] - [llength $unplaced]}] of [llength [$block getInsts]] instances placed[expr {[llength $unplaced] ? "; unplaced: [names $unplaced]" : ""}]"
report supply_connections [expr {[llength $open_supplies] == 0 && $supply_count > 0}] \
  "[expr {$supply_count - [llength $open_supplies]}] of $supply_count cell supply pins on VDD or VSS[expr {[llength $open_supplies] ? "; open: [names $open_supplies]" : ""}]"

# scan chains
# A chain is followed from scan_in[k] through buffers and inverters, and
# through a latch as a lockup latch, from one scan flip-flop's SI to the next
# until it reaches scan_out[k].
proc scan_flop {master} {
  return [expr {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"}]
}

proc latch {master} {
  return [regexp {^D[HL]Lx} [$master getName]]
}

proc buffer {master} {
  if {[$master isSequential]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
    switch [$mterm getIoType] {
      INPUT {incr inputs}
      OUTPUT {incr outputs}
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

# the SI pins and scan_out ports that a net reaches, each with the latches on the way
proc scan_loads {net} {
  set found {}
  set seen {}
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net latches
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] $latches]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[scan_flop $master]} {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend found [list flop $inst $latches]
        }
      } elseif {[buffer $master] || [latch $master] && [[$iterm getMTerm] getName] eq "D"} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] [expr {$latches + [latch $master]}]]
          }
        }
      }
    }
  }
  return $found
}

proc scan_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] in {Q QN}} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# scan enables reached from scan_en through buffers
set enabled {}
set enable_port [$block findBTerm scan_en]
if {$enable_port ne "NULL" && [$enable_port getNet] ne "NULL"} {
  set queue [list [$enable_port getNet]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[scan_flop [$inst getMaster]] && [[$iterm getMTerm] getName] eq "SE"} {
        dict set enabled $inst 1
      } elseif {[buffer [$inst getMaster]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
}

set scan_ins {}
foreach bterm $signal_pins {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    lappend scan_ins $index
  }
}
set chains {}
set chained {}
set broken {}
foreach index [lsort -integer $scan_ins] {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  set latches {}
  set end ""
  while {$end eq ""} {
    set loads [expr {$net eq "NULL" ? {} : [scan_loads $net]}]
    if {[llength $loads] != 1} {
      set last [expr {[llength $flops] ? [[lindex $flops end] getName] : "scan_in\[$index\]"}]
      set end "broken after $last ([llength $loads] scan loads)"
      break
    }
    lassign [lindex $loads 0] kind object latch_count
    if {$kind eq "port"} {
      set end [expr {$object eq "scan_out\[$index\]" ? "complete" : "ends at $object"}]
      break
    }
    if {[dict exists $chained $object]} {
      set end "loops at [$object getName]"
      break
    }
    if {![dict exists $enabled $object]} {
      set end "[$object getName] SE not on scan_en"
      break
    }
    dict set chained $object $index
    lappend flops $object
    lappend latches $latch_count
    set net [scan_output $object]
  }
  dict set chains $index [list $flops $latches $end]
  if {$end ne "complete"} {
    lappend broken "chain $index $end"
  }
}
set lengths [lmap {index chain} $chains {llength [lindex $chain 0]}]
set complete [expr {[dict size $chains] - [llength $broken]}]
report scan_chains [expr {$complete == 4 && [llength $broken] == 0}] \
  "$complete complete chains scan_in\[k\] to scan_out\[k\] of [join $lengths {, }] flip-flops (target 4)[expr {[llength $broken] ? "; [join $broken {; }]" : ""}]"

# every scan flip-flop on a chain, and no flip-flop without scan
set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[scan_flop $master]} {
    incr scan_flops
  } elseif {[$master isSequential] && ![latch $master] && ![string match ICG* [$master getName]]} {
    lappend plain_flops [$inst getName]
  }
}
report scan_flops [expr {[dict size $chained] == $scan_flops && [llength $plain_flops] == 0}] \
  "[dict size $chained] of $scan_flops scan flip-flops on the chains, [llength $plain_flops] flip-flops without scan[expr {[llength $plain_flops] ? ": [names $plain_flops]" : ""}]"

# flow constraints on the slow corner, warnings captured
# The SDC sources its mode file by a path from the checkout's root, so the
# script runs there.
set sdc [flow_setting SDC_FILE]
set sdc_read 0
set unmatched {}
if {!$libraries_read} {
  set sdc_text "slow libraries not read: $library_error"
} elseif {$sdc eq "" || ![file exists $sdc]} {
  set sdc_text "no SDC_FILE '$sdc'"
} else {
  utl::teeStringBegin
  set sdc_failed [catch {read_sdc $sdc} sdc_error]
  set log [utl::teeStringEnd]
  foreach line [split $log \n] {
    if {[regexp {\[WARNING STA-\d+\] (.*not found.*)$} $line -> message]} {
      lappend unmatched $message
    }
  }
  set sdc_read [expr {!$sdc_failed}]
  set warnings [regexp -all -line {^\[WARNING} $log]
  set sdc_text "$sdc: [llength $unmatched] get_* matched nothing, $warnings warnings"
  if {$sdc_failed} {
    append sdc_text "; error: $sdc_error"
  }
  if {[llength $unmatched]} {
    append sdc_text "; [names $unmatched]"
  }
}
report sdc_matches [expr {$sdc_read && [llength $unmatched] == 0}] $sdc_text

if {$sdc_read} {
  utl::redirectStringBegin
  set constrained [check_setup -verbose -unconstrained_endpoints]
  set log [utl::redirectStringEnd]
  set endpoints [regexp -all -inline -line {^  \S.*$} $log]
  report unconstrained [expr {$constrained}] \
    "[llength $endpoints] unconstrained endpoints of [llength [sta::endpoints]] with [file tail $sdc] at the slow corner"
  foreach endpoint [lrange $endpoints 0 9] {
    puts "     endpoint [string trim $endpoint]"
  }
} else {
  report unconstrained 0 "not checked: the constraints were not read"
}

# each chain within one clock, or a lockup latch where it changes clock
if {$sdc_read} {
  set flop_clocks {}
  foreach clock [all_clocks] {
    foreach cell [all_registers -clock $clock -cells] {
      dict lappend flop_clocks [sta::sta_to_db_inst $cell] [get_name $clock]
    }
  }
  set text {}
  set ok 1
  dict for {index chain} $chains {
    lassign $chain flops latches
    set previous ""
    set seen_clocks {}
    set crossings 0
    foreach inst $flops latch_count $latches {
      set clock [expr {[dict exists $flop_clocks $inst] ? [lsort -unique [dict get $flop_clocks $inst]] : "none"}]
      if {[llength $clock] != 1 || $clock eq "none"} {
        set ok 0
      }
      if {$previous ne "" && $clock ne $previous} {
        incr crossings
        if {$latch_count == 0} {
          set ok 0
        }
      }
      if {$clock ni $seen_clocks} {
        lappend seen_clocks $clock
      }
      set previous $clock
    }
    lappend text "chain $index [join $seen_clocks /][expr {$crossings ? " ($crossings crossings)" : ""}]"
  }
  report scan_clocks $ok "[join $text {, }]; a crossing needs a lockup latch"
} else {
  report scan_clocks 0 "not checked: the constraints were not read"
}

puts "check_floorplan: [expr {$failures ? "FAIL ($failures)" : "PASS"}]"
if {$failures} {
  exit 1
}
