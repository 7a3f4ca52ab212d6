# Holding the built clock tree during timing repair, for the top's tree step
# and its hold repair sessions.

# The cells that drive clock nets (gates, trunk, tree and balance buffers).
# Timing repair leaves them as they are, and detailed placement around new
# repair cells leaves them where the tree put them: hold_clock_tree 1 marks
# them dont_touch and LOCKED, hold_clock_tree 0 frees them again.
proc ::hold_clock_tree {on} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} continue
      $inst setDoNotTouch $on
      if {$on} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
          $inst setPlacementStatus LOCKED
        }
      } else {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
          $inst setPlacementStatus PLACED
        }
      }
      incr count
    }
  }
  utl::info FLW 830 "clock tree: [expr {$on ? {held} : {freed}}] $count cells"
}
