# scan twin of a flip-flop master: DFFHQNxN becomes SDFHxN of the same Vt
# Both have only QN, so D, CLK and QN carry over and SE and SI are added.
# Clock gates are left alone: their test enable is scan_mode.
proc ::scan_twin {master} {
  set name [$master getName]
  # hardened blocks and memories keep their own scan, or have none
  if {[$master isBlock]} {
    return ""
  }
  if {[string match ICG* $name] || [string match SDFH* $name]} {
    return ""
  }
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(R|L|SL)$} $name -> drive vt]} {
    if {[$master isSequential]} {
      utl::error FLW 701 "scan: no scan twin for sequential cell $name"
    }
    return ""
  }
  set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    utl::error FLW 702 "scan: SDFHx${drive}_ASAP7_75t_$vt is not loaded"
  }
  return $twin
}
