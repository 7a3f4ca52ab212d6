# scan shift: the root mux passes scan_clk into all three branches
create_clock -name scan_clk -period 10000 -waveform {0 5000} [get_ports scan_clk]

# uncertainty: setup 3% of each period, hold 8 ps
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# shift: the root mux selects scan_clk, the gates pass every edge and the reset
# synchronizers are bypassed
set_case_analysis 1 [get_ports scan_mode]
# shift: the flip-flops take SI, the chains shift
set_case_analysis 1 [get_ports scan_en]

# The reset pins are asynchronous. In scan mode they pass the synchronizers'
# bypass to the reset registers, bounded here, and need no hold check.
set_max_delay 500 -ignore_clock_latency -from [get_ports {rst_core_n rst_half_n rst_qtr_n}]
# no hold check on the asynchronous reset pins, as above
set_false_path -hold -from [get_ports {rst_core_n rst_half_n rst_qtr_n}]

# derates, early and late, on cells and nets
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAMs have a typical view only, so they take 10% each way
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# a neighbour's driver and load on every port
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# every port keeps its functional budget, on scan_clk, counted from the mean
# clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival scan_clk]
set half $core

# playback, south edge: data leave the memory controller after its ECC correction
set playback_in [get_ports {pb_valid[*] pb_data[*]}]
set_input_delay {*}$core -max 650 $playback_in
set_input_delay {*}$core -min 40 $playback_in

# ready comes from each lane 250 ps after the mean arrival, through the port buffer
set_output_delay {*}$core -max 600 [get_ports {pb_ready[*]}]
set_output_delay {*}$core -min 0 [get_ports {pb_ready[*]}]

# equalized output, east edge, to the demodulator
set equalized [get_ports {eq_valid eq_data[*]}]
set_output_delay {*}$core -max 450 $equalized
set_output_delay {*}$core -min 0 $equalized

# divider phase pulse from the chip
set_input_delay {*}$core -max 500 [get_ports div_sync]
set_input_delay {*}$core -min 40 [get_ports div_sync]

# AXI4-Lite, west edge
set axi_in [get_ports -filter "direction == input" axi_*]
set axi_out [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$half -max 800 $axi_in
set_input_delay {*}$half -min 0 $axi_in
set_output_delay {*}$half -max 800 $axi_out
set_output_delay {*}$half -min 0 $axi_out

# scan, north edge
set scan_in [get_ports {scan_mode scan_en scan_in[*]}]
set_input_delay {*}$core -max 500 $scan_in
set_input_delay {*}$core -min 40 $scan_in
set_output_delay {*}$core -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
