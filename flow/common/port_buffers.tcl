# a buffer at every signal port
# The scan chains are stitched to their ports after the placer has buffered
# the ports, so a chain's first SI pin and its last register's output meet the
# port directly. Each such port gets a buffer of its own here, beside its pin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffered {}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} continue
  set net [$port getNet]
  if {$net eq "NULL"} continue
  set iterms [$net getITerms]
  if {![llength $iterms]} continue
  set master [[[lindex $iterms 0] getInst] getMaster]
  if {[llength $iterms] == 1 && [string match BUF* [$master getName]]} continue
  # a tied output never switches
  if {[llength $iterms] == 1 && [string match TIE* [$master getName]]} continue
  set box [[lindex [$port getBPins] 0] getBBox]
  set location [list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] \
    [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]]
  if {[$port getIoType] eq "INPUT"} {
    insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_L -location $location \
      -buffer_name port_buffer -net_name port_net
  } else {
    insert_buffer -load_pins [get_ports [$port getName]] -buffer_cell BUFx2_ASAP7_75t_L -location $location \
      -buffer_name port_buffer -net_name port_net
  }
  lappend buffered [$port getName]
}
utl::info FLW 770 "port buffers: [llength $buffered] ports buffered: $buffered"
if {[llength $buffered]} {
  detailed_placement
}
