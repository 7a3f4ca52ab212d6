# Timing ECO on the routed top, one corner a session (CORNERS names it).
#
# Reads ECO_IN from the results folder with the extracted parasitics of that
# corner (ECO_SPEF) and the constraints of one mode (ECO_SDC), applies the
# edits of ECO_EDITS (a Tcl file) if set, repairs slew, capacitance and fanout
# (ECO_REPAIR_DESIGN = 1; repeaters on wires longer than ECO_MAX_WIRE um if
# set), repairs hold (and setup with ECO_SETUP_MARGIN ps to spare, ECO_SETUP =
# 1) with the clock cells held, legalizes only the new and resized cells, destroys the wires of
# every net whose pins changed or moved, routes them again (incremental
# global route, then detailed route, stopped after ECO_DRT_END_ITERATION
# iterations if set; ECO_ROUTE = 0 leaves routing and fill to a later
# session), fills the rows and writes ECO_OUT.
source $::env(SCRIPTS_DIR)/load.tcl
source flow/common/clock_hold.tcl
if {[llength $::env(CORNERS)] != 1} {
  utl::error FLW 951 "eco: one corner a session, CORNERS is '$::env(CORNERS)'"
}
if {![file exists $::env(ECO_SPEF)]} {
  utl::error FLW 952 "eco: no parasitics $::env(ECO_SPEF)"
}
# The database is read as load_design reads it, but with the constraints of
# ECO_SDC alone: a shift session must not inherit the functional clocks and
# port budgets of 6_final.sdc. The port budgets count from the clocks' mean
# arrival at the registers, which needs the parasitics before the
# constraints; a port load set after the parasitics needs them read again.
source_env_var_if_exists PLATFORM_TCL

# The kit's clock gates put their test-enable condition on a CLK to GCLK arc
# that has a fall only. With SE held at 1 in shift that condition is true, so
# the timer drops the gate's unconditional arc, no rising edge passes any gate,
# and a shift session would find no register clocked. As in the flat timing
# script, the sequential libraries are read from copies without that
# condition (in the objects folder); with SE at 0 the condition depends on
# ENA alone, so func sessions time the same.
proc eco_gate_libraries {libraries} {
  set pattern {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
  set folder $::env(OBJECTS_DIR)/eco_liberty
  file mkdir $folder
  set result {}
  foreach library $libraries {
    if {![string match *_SEQ_* [file tail $library]]} {
      lappend result $library
      continue
    }
    set channel [open $library]
    set text [read $channel]
    close $channel
    set gates [regexp -all {\ycell \(ICG} $text]
    set removed [regsub -all $pattern $text {\1} text]
    if {!$gates || $removed != $gates} {
      utl::error FLW 956 "eco: $library: $removed test-enable conditions removed for $gates clock gate cells"
    }
    set copy $folder/[file tail $library]
    set channel [open $copy.[pid] w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $copy.[pid] $copy
    lappend result $copy
  }
  return $result
}
set key "[string toupper $::env(CORNERS)]_LIB_FILES"
set ::env($key) [eco_gate_libraries $::env($key)]
source $::env(SCRIPTS_DIR)/read_liberty.tcl
# read_liberty.tcl unsets a global named corner
set ::corner $::env(CORNERS)
read_db {*}[hier_options] $::env(RESULTS_DIR)/$::env(ECO_IN)
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
read_spef $::env(ECO_SPEF)
set_dont_use $::env(DONT_USE_CELLS)

proc eco_summary {label} {
  utl::info FLW 953 [format "eco %s at the %s corner: worst setup %.1f ps, worst hold %.1f ps" $label \
    $::corner [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
}
eco_summary before

set block [ord::get_db_block]

report_check_types -max_slew -max_capacitance -max_fanout -violators

# where every cell stands, and its master, before the repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental

# edits by name, such as a stronger driver, before the repair; the cells they
# resize or add are legalized and their nets routed again like the repair's
if {[info exists ::env(ECO_EDITS)] && $::env(ECO_EDITS) ne ""} {
  source $::env(ECO_EDITS)
}

# only new and resized cells may move: the rest are LOCKED around the
# legalization and PLACED again after it
hold_clock_tree 1
# Slew, capacitance and fanout on the extracted parasitics first
# (ECO_REPAIR_DESIGN = 1), with repeaters on wires longer than ECO_MAX_WIRE um
# if that is set, such as the scan ports' to distant lanes.
set design_args [list -slew_margin $::env(SLEW_MARGIN) -verbose]
if {[info exists ::env(ECO_MAX_WIRE)] && $::env(ECO_MAX_WIRE) > 0} {
  lappend design_args -max_wire_length $::env(ECO_MAX_WIRE)
}
if {([info exists ::env(ECO_REPAIR_DESIGN)] && $::env(ECO_REPAIR_DESIGN)) \
  || ([info exists ::env(ECO_MAX_WIRE)] && $::env(ECO_MAX_WIRE) > 0)} {
  repair_design {*}$design_args
}
if {[info exists ::env(ECO_SETUP)] && $::env(ECO_SETUP)} {
  set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}]
  repair_timing -setup -setup_margin $setup_margin -max_iterations 300 -verbose
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
set unlocked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  if {[lindex [dict get $before $name] 2] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend unlocked $inst
  }
}
detailed_placement
foreach inst $unlocked {
  $inst setPlacementStatus PLACED
}
hold_clock_tree 0

# nets of new, resized or moved cells lose their wires and are routed again
set touched {}
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] x y master
    lassign [$inst getLocation] nx ny
    if {$x == $nx && $y == $ny && $master eq [[$inst getMaster] getName]} continue
  } else {
    incr added
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 954 "eco: $added cells added, [dict size $touched] nets to route again"
eco_summary "after repair (parasitics of the new nets estimated)"
global_route -end_incremental

# Detailed routing reroutes the whole top from its guides, about as long as
# the route stage, so the sessions of one ECO share one: every session but
# the last sets ECO_ROUTE = 0 and leaves its nets without wires, and the last
# routes every signal net that has none. A session that finds none skips it.
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
set route [expr {![info exists ::env(ECO_ROUTE)] || $::env(ECO_ROUTE)}]
utl::info FLW 955 "eco: $unrouted signal nets without wires, detailed routing [expr {$route ? ($unrouted ? {runs} : {not needed}) : {left to a later session}}]"
if {$route && $unrouted} {
  # the routing layers stand in the database since the floorplan stage
  set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -save_guide_updates -verbose 1]
  if {[info exists ::env(ECO_DRT_END_ITERATION)]} {
    lappend route_args -droute_end_iter $::env(ECO_DRT_END_ITERATION)
  }
  detailed_route {*}$route_args
}
if {$route} {
  filler_placement $::env(FILL_CELLS)
}
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/$::env(ECO_OUT)
