# stitch the scan flip-flops into chains by clock and by place
# Each chain stays within one clock tree, so no lockup latch is needed. Every
# clock gets one chain, and the rest go to the clocks with the longest chains.
# A chain runs row band by row band, alternating direction, and its scan
# flip-flops invert (SDFH has only QN).
# SCAN_CHAINS chains start at scan_in[SCAN_FIRST_CHAIN]. A synchronizer's first
# stage (SCAN_SYNC_FIRST, a name pattern) goes right before its second stage,
# so that it drives nothing else and no chain ends on it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)
set first_chain [expr {[info exists ::env(SCAN_FIRST_CHAIN)] ? $::env(SCAN_FIRST_CHAIN) : 0}]
set sync_first [expr {[info exists ::env(SCAN_SYNC_FIRST)] ? $::env(SCAN_SYNC_FIRST) : ""}]
set band [expr {5 * $dbu}]

# scan flip-flops by clock
set flops_by_clock {}
set clocks {}
foreach clock [all_clocks] {
  lappend clocks [get_name $clock]
}
# A register behind a clock gate that defines a generated clock sees the
# master clock too; it goes with the generated clock, whose tree it is on.
set generated_first {}
foreach clock [lsort $clocks] {
  if {[get_property [get_clocks $clock] is_generated]} {
    set generated_first [linsert $generated_first 0 $clock]
  } else {
    lappend generated_first $clock
  }
}
set assigned {}
foreach clock $generated_first {
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[dict exists $assigned $inst]} continue
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict set assigned $inst $clock
    }
  }
}
foreach clock [lsort $clocks] {
  set flops [dict keys [dict filter $assigned value $clock]]
  if {[llength $flops]} {
    dict set flops_by_clock $clock $flops
  }
}

# chains per clock
set chains_by_clock [dict map {clock flops} $flops_by_clock { expr 1 }]
if {[dict size $chains_by_clock] > $chain_count} {
  utl::error FLW 750 "scan: [dict size $chains_by_clock] clocks for $chain_count chains"
}
for {set n [dict size $chains_by_clock]} {$n < $chain_count} {incr n} {
  set longest ""
  dict for {clock chains} $chains_by_clock {
    set length [expr {double([llength [dict get $flops_by_clock $clock]]) / $chains}]
    if {$longest eq "" || $length > $longest_length} {
      set longest $clock
      set longest_length $length
    }
  }
  dict incr chains_by_clock $longest
}

# the net that a port's own buffer, if any, passes on
proc ::scan_port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    utl::error FLW 751 "scan: no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

proc ::scan_output_net {inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_scan"]
    $pin connect $net
  }
  return $net
}

# drop a tie cell that drives nothing any more
proc ::scan_drop_tie {net} {
  if {$net eq "NULL"} return
  set driver ""
  set loads 0
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set driver [$pin getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0 && $driver ne "" && [string match TIE* [[$driver getMaster] getName]]} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
}

set chain 0
dict for {clock flops} $flops_by_clock {
  # order along row bands, alternating direction
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row_band [expr {$y / $band}]
    set key [expr {$row_band % 2 ? -$x : $x}]
    lappend keyed [list $row_band $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }

  # synchronizer first stages just ahead of the stage that they drive
  if {$sync_first ne ""} {
    foreach inst $ordered {
      if {![string match $sync_first [$inst getName]]} continue
      # the second stage's D, through the inverters and buffers that
      # synthesis puts after a QN-only flip-flop
      set next ""
      set nets [list [[$inst findITerm QN] getNet]]
      while {$next eq "" && [llength $nets]} {
        set nets [lassign $nets net]
        foreach pin [$net getITerms] {
          set load [$pin getInst]
          if {$load eq $inst || [$pin isOutputSignal]} continue
          if {[[$pin getMTerm] getName] eq "D"} {
            set next $load
          } elseif {[regexp {^(INV|BUF)} [[$load getMaster] getName]]} {
            lappend nets [[$load findITerm Y] getNet]
          }
        }
      }
      if {$next eq "" || [lsearch -exact $ordered $next] < 0} {
        utl::error FLW 753 "scan: [$inst getName] drives no second stage on its clock"
      }
      set ordered [lsearch -all -inline -not -exact $ordered $inst]
      set ordered [linsert $ordered [lsearch -exact $ordered $next] $inst]
    }
  }

  set pieces [dict get $chains_by_clock $clock]
  set total [llength $ordered]
  for {set piece 0} {$piece < $pieces} {incr piece} {
    set first [expr {$total * $piece / $pieces}]
    set last [expr {$total * ($piece + 1) / $pieces - 1}]

    # scan_in, through its port buffer if it has one
    set port_index [expr {$first_chain + $chain}]
    set net [scan_port_net $block "scan_in\[$port_index\]"]
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      if {[string match BUF* [[$inst getMaster] getName]] && ![$pin isOutputSignal]} {
        set output [$inst findITerm Y]
        set net [$output getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block "[$inst getName]_scan"]
          $output connect $net
        }
      }
    }
    foreach inst [lrange $ordered $first $last] {
      [$inst findITerm SI] connect $net
      set net [scan_output_net $inst]
    }

    # scan_out, at its port buffer's input or at the port
    set port [$block findBTerm "scan_out\[$port_index\]"]
    set port_net [$port getNet]
    set driver ""
    if {$port_net ne "NULL"} {
      foreach pin [$port_net getITerms] {
        if {[$pin isOutputSignal]} {
          set driver [$pin getInst]
        }
      }
    }
    if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
      set input [$driver findITerm A]
      set old [$input getNet]
      $input disconnect
      $input connect $net
      scan_drop_tie $old
    } else {
      if {$port_net ne "NULL"} {
        $port disconnect
      }
      $port connect $net
      scan_drop_tie $port_net
    }
    utl::info FLW 752 "scan: chain $port_index on $clock, [expr {$last - $first + 1}] flip-flops"
    incr chain
  }
}
