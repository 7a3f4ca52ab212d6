# Supply feed points of the top for static IR analysis, printed as the
# sign-off configuration's [power] sources. The top is assumed to sit under
# an array of 16 um flip-chip pads with each rail's bumps 50 um apart, VSS
# offset by half a pitch in both directions from VDD (35 um between
# neighbours). The array is centred on the die. A bump feeds every M9 strap
# of its net under its pad, at four points along each strap, since a single
# point would overstate the drop on the thin M9.

read_db $::env(BUMPS_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_w [expr {[$die xMax] / double($dbu)}]
set die_h [expr {[$die yMax] / double($dbu)}]

set pitch 50.0
set pad 16.0
set offset [expr {$pitch / 2}]

# first VDD bump so that the combined array of both rails is centred
proc first_bump {size pitch pad offset} {
  set columns [expr {int(floor(($size - $pad) / $offset))}]
  return [expr {($size - $columns * $offset) / 2}]
}
set x0 [first_bump $die_w $pitch $pad $offset]
set y0 [first_bump $die_h $pitch $pad $offset]

# M9 straps of a net, as x ranges with their y extent
proc straps {net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  set found {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend found [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      }
    }
  }
  return $found
}

# the sign-off configuration's power section, one feed point a line
set out [open $::env(BUMPS_TOML) w]
puts $out "# Static IR feed points of the top, written by flow/meq_top/bumps.tcl"
puts $out "# ('make top-bumps') from the M9 straps of [file tail $::env(BUMPS_ODB)]."
puts $out "\[power\]"
puts $out "# each SRAM's own power"
puts $out "macro_mw.fakeram_256x64 = 3.0"

foreach {net shift} [list VDD 0 VSS $offset] {
  set points {}
  set bumps 0
  set net_straps [straps $net]
  for {set y [expr {$y0 + $shift}]} {$y + $pad / 2 <= $die_h} {set y [expr {$y + $pitch}]} {
    for {set x [expr {$x0 + $shift}]} {$x + $pad / 2 <= $die_w} {set x [expr {$x + $pitch}]} {
      incr bumps
      set fed 0
      foreach strap $net_straps {
        lassign $strap sx0 sx1 sy0 sy1
        set centre [expr {($sx0 + $sx1) / 2.0 / $dbu}]
        if {abs($centre - $x) > $pad / 2} continue
        foreach dy {-6 -2 2 6} {
          set py [expr {$y + $dy}]
          if {$py * $dbu >= $sy0 && $py * $dbu <= $sy1} {
            lappend points [format {["M9", %.3f, %.3f]} $centre $py]
            set fed 1
          }
        }
      }
      if {!$fed} {
        utl::error FLW 541 "$net bump at ($x, $y) has no M9 strap under its pad"
      }
    }
  }
  puts "# $net: $bumps bumps, [llength $points] feed points"
  puts $out "# $net: $bumps bumps, [llength $points] feed points"
  puts $out "sources.$net = \["
  puts $out "  [join $points ",\n  "]"
  puts $out "\]"
}
close $out
