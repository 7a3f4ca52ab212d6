# Clock arrival along the clock path to a pin of the routed top, at the slow
# corner (sta, from the checkout's root). For each pin named in CLOCK_PINS it
# walks back from the pin, driver by driver, through the first input of each
# cell that has a propagated clock arrival, and prints the latest rising
# arrival (ps) at every pin on the way, with the cell and the net.
#
# Environment: CLOCK_PINS (pins such as u_lane0/clk_half), CLOCK_NETLIST,
# CLOCK_SPEF, and optionally CLOCK_SDC (constraints/meq_top.func.sdc) and
# CLOCK_LANE_LIB (build/flow/meq_top/lane/meq_lane_slow.lib).
# A diagnostic: it prints what it finds and stops with exit 2 on a missing
# input or pin.

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
    return [string trim $::env($name)]
  }
  if {$default eq ""} {
    puts "clock_path: ERROR $name is not set"
    exit 2
  }
  return $default
}

set platform [setting PLATFORM_DIR /opt/orfs/flow/platforms/asap7]
set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach {group version} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_$version
  }
}
lappend libraries $platform/lib/NLDM/fakeram_256x64.lib [setting CLOCK_LANE_LIB build/flow/meq_top/lane/meq_lane_slow.lib]
set netlist [setting CLOCK_NETLIST]
set spef [setting CLOCK_SPEF]
set sdc [setting CLOCK_SDC constraints/meq_top.func.sdc]
foreach file [concat $libraries [list $netlist $spef $sdc]] {
  if {![file readable $file]} {
    puts "clock_path: ERROR missing input $file"
    exit 2
  }
}
suppress_msg 1212
foreach library $libraries {
  read_liberty $library
}
read_verilog $netlist
link_design meq_top
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc

# latest propagated rising clock arrival at a pin, ps, or "" if none
proc latest_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {\(clock prop\)} [$path tag]]} continue
    set time [expr {[$path arrival] * 1e12}]
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  $paths finish
  return $latest
}

proc line {pin {net ""}} {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  set time [latest_arrival $pin]
  puts [format "%-48s %-24s %8s  %s" [get_full_name $pin] $cell \
    [expr {$time eq "" ? "-" : [format %.1f $time]}] $net]
}

foreach name [setting CLOCK_PINS] {
  set pin [get_pins $name]
  if {$pin eq ""} {
    puts "clock_path: ERROR no pin $name"
    exit 2
  }
  puts "clock path to $name (latest rising arrival at SS, ps)"
  while {1} {
    set net [get_nets -of_objects $pin]
    line $pin "net [get_full_name $net]"
    set driver ""
    foreach other [get_pins -of_objects $net] {
      if {[get_property $other direction] eq "output"} {
        set driver $other
      }
    }
    if {$driver eq ""} break
    line $driver
    set next ""
    foreach input [get_pins -of_objects [get_cells -of_objects $driver]] {
      if {[get_property $input direction] eq "input" && [latest_arrival $input] ne ""} {
        set next $input
        break
      }
    }
    if {$next eq ""} break
    set pin $next
  }
  puts ""
}
