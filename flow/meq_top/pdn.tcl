# Top power grid: an M8/M9 mesh fed at the bumps, M7 straps over the lanes
# down to their M6 pins, the platform's M5/M6 grid where cells stand with M7
# straps up to the mesh, and the SRAMs' M4 pins reached from M5.

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells and mesh
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# the first M5 pair stands 2.7 um from the west edge (and the last as far from
# the east one), clear of the M4 pins there: at 0.3 um, their via stacks
# blocked those pins (runs/top_route_1)
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# M6 and M8 run the same way: M7 straps, a pair every 10.8 um, join them.
# A stack of vias from M5 to M8 under the M8 straps, which this grid used
# before, drew M6 and M7 landings 1.536 um tall, over M6's maximum width of
# 0.64 um (M6.W.2) and without V7's enclosure (V7.M7.EN.1; runs/signoff_top_2).
# At twice the lanes' strap pitch, they leave most of M7 to signals.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 2.72 -pitch 8.64 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 2.72 -pitch 8.64 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# the deck wants 45 nm between V6 cuts, the LEF 34
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
# the deck's cut spacing on V8 is wider than the LEF's
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# lanes: M7 straps over each lane, on its M6 pins
define_pdn_grid -name lane -voltage_domains CORE -macro -cells meq_lane -grid_over_boundary
add_pdn_stripe -grid lane -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.0
# the deck wants 45 nm between V6 cuts, the LEF 34
add_pdn_connect -grid lane -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid lane -layers {M7 M8}

# SRAMs: supply pins on M4, under the M5 straps of the standard cell grid
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x64 -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid sram -layers {M4 M5}
