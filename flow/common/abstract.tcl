# abstract of a placed or routed block for one corner, in a session of its own
# With several corners loaded, every view would get the slow corner's
# clock-to-output. The constraints are read without drivers, which
# write_timing_model would count into every arc. The LEF comes with the slow view.
set corner $::env(ABSTRACT_CORNER)
set libraries [dict get {slow SLOW_LIB_FILES typical TYPICAL_LIB_FILES fast FAST_LIB_FILES} $corner]

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env($libraries) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_ODB)
source $::env(SET_RC_TCL)

# A routed block is timed with its extracted parasitics and its built clock
# tree, so the port budgets count from the tree's mean arrival. These must be
# in place before the constraints are read.
if {[info exists ::env(ABSTRACT_SPEF)]} {
  read_spef $::env(RESULTS_DIR)/$::env(ABSTRACT_SPEF)
  set ::clock_tree_built 1
}
set ::abstract_view 1
read_sdc $::env(ABSTRACT_SDC)

# A port load set after the parasitics is timed wrongly until they are read again.
if {[info exists ::env(ABSTRACT_SPEF)]} {
  read_spef $::env(RESULTS_DIR)/$::env(ABSTRACT_SPEF)
} else {
  estimate_parasitics -placement
}

# the model carries no source latency
set_clock_latency -source 0 [all_clocks]

set name $::env(DESIGN_NAME)
write_timing_model -library_name ${name}_$corner -cell_name $name $::env(RESULTS_DIR)/${name}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$name.lef
}
