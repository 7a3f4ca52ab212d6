# replace every flip-flop by its scan twin, scan enable on the scan_en port
# The platform's scan_replace fails on ASAP7, so the swap is done in odb.
# SI stays open until the chains are stitched after global placement.
source flow/common/scan_cells.tcl
set block [ord::get_db_block]

set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
  utl::error FLW 720 "scan: no scan_en port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

# SCAN_EXCLUDE lists name patterns of flip-flops that stay off the chains:
# clock-control registers on the clock root, ahead of the clock gates, whose
# tree no chain shares
set excluded_patterns [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : ""}]

set swapped 0
set excluded 0
foreach inst [$block getInsts] {
  set twin [scan_twin [$inst getMaster]]
  if {$twin eq ""} continue
  set skip 0
  foreach pattern $excluded_patterns {
    if {[string match $pattern [$inst getName]]} {
      set skip 1
    }
  }
  if {$skip} {
    utl::info FLW 722 "scan: [$inst getName] stays off the chains"
    incr excluded
    continue
  }

  # keep the name and the D, CLK and QN nets
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $enable_net
  incr swapped
}
utl::info FLW 721 "scan: $swapped flip-flops replaced by scan flip-flops, $excluded left off the chains"
if {[llength $excluded_patterns] != $excluded} {
  utl::error FLW 723 "scan: SCAN_EXCLUDE names [llength $excluded_patterns] patterns, $excluded flip-flops matched"
}
