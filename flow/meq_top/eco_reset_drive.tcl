# ECO edit (eco.tcl, ECO_EDITS): the pair buffers of the three lane resets
# take the reset bits' cell of bus_repeaters.tcl.
#
# For a top placed before bus_repeaters.tcl gave the reset bits a cell of
# their own (runs/top_route_4 has BUFx4 there). Each reset reaches the reset
# registers of every lane in one cycle of its clock, and a BUFx4 driving one
# pair pitch of wire and the next pair's buffer gives the lane pins 100 to
# 150 ps of slew at SS. The lanes' timing views give the reset pins a setup
# time for one input slew only, so the top's sign-off does not see that slew;
# flat timing does (runs/flat_top_5: -17.5 ps at SS into lanes 6 and 7).
# On a top built with the reset cell in place the edit changes nothing.

set reset_cell BUFx12f_ASAP7_75t_R
set master [[ord::get_db] findMaster $reset_cell]
if {$master eq "NULL"} {
  utl::error FLW 960 "reset drive: no cell $reset_cell"
}
set resized 0
set found 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^bcast_rst_(core|half|qtr)_n_p[0-3]_buf$} [$inst getName]]} continue
  incr found
  if {[[$inst getMaster] getName] ne $reset_cell} {
    $inst swapMaster $master
    incr resized
  }
}
if {$found != 12} {
  utl::error FLW 961 "reset drive: expected 12 reset pair buffers, found $found"
}
utl::info FLW 962 "reset drive: $resized of $found reset pair buffers resized to $reset_cell"
