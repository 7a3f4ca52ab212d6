# boxes of a placed block for its picture: die, cells by unit, pins
# PICTURE_ODB (in RESULTS_DIR) is read, PICTURE_CSV written.
read_db $::env(RESULTS_DIR)/$::env(PICTURE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(PICTURE_CSV) w]

proc ::microns {box dbu} {
  return [format "%.3f,%.3f,%.3f,%.3f" [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

puts $out "die,[microns [$block getDieArea] $dbu]"

# a cell's unit is the first level of its name; taps and buffers of the flow stand apart
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master] || [string match DECAP* $master]} continue
  if {[string match TAPCELL* $master]} {
    set unit tap
  } elseif {[regexp {^([^/.\\]+)[/.]} $name -> first]} {
    set unit $first
  } else {
    set unit lane
  }
  puts $out "$unit,[microns [$inst getBBox] $dbu]"
}

foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} continue
  foreach pin [$port getBPins] {
    puts $out "pin,[microns [$pin getBBox] $dbu]"
  }
}
close $out
