# core clock from the chip's PLL
create_clock -name clk_core -period 1000 -waveform {0 500} [get_ports clk_core]

# the clock generator's gates, found among the clock gate cells by their branch
# (the layout may give them a stronger gate cell than synthesis)
proc clock_gate_output {branch} {
  foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
    if {[regexp "u_clkgen\[./\]$branch\[./\]" [get_full_name $cell]]} {
      return [get_pins -of_objects $cell -filter "direction == output"]
    }
  }
  error "no clock gate in u_clkgen/$branch"
}

# Divided clocks, generated on the gate outputs. The gates pass every second and
# every fourth root edge, with the root's high time, so both rise with clk_core.
create_generated_clock -name clk_half -source [get_ports clk_core] -master_clock clk_core \
  -edges {1 2 5} [clock_gate_output u_cg_half]
# the quarter-rate branch, as above
create_generated_clock -name clk_qtr -source [get_ports clk_core] -master_clock clk_core \
  -edges {1 2 9} [clock_gate_output u_cg_qtr]

# uncertainty: setup 3% of each period, hold 8 ps
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -setup 60 [get_clocks clk_half]
set_clock_uncertainty -setup 120 [get_clocks clk_qtr]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# functional mode: the root mux selects clk_core, the gates' test enables are low
# and the reset synchronizers are in use
set_case_analysis 0 [get_ports scan_mode]
# functional mode: the flip-flops take D, the chains are idle
set_case_analysis 0 [get_ports scan_en]

# The reset pins are asynchronous. Each is bounded to its synchronizer's first
# stage, and needs no hold check there.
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

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set half [at_mean_arrival clk_half]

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

# divider phase pulse from the chip, sampled on clk_core beside the clock generator
set_input_delay {*}$core -max 500 [get_ports div_sync]
set_input_delay {*}$core -min 40 [get_ports div_sync]

# AXI4-Lite, west edge, on clk_half
set axi_in [get_ports -filter "direction == input" axi_*]
set axi_out [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$half -max 800 $axi_in
set_input_delay {*}$half -min 0 $axi_in
set_output_delay {*}$half -max 800 $axi_out
set_output_delay {*}$half -min 0 $axi_out

# scan, north edge; timed on clk_core outside shift
set scan_in [get_ports {scan_mode scan_en scan_in[*]}]
set_input_delay {*}$core -max 500 $scan_in
set_input_delay {*}$core -min 40 $scan_in
set_output_delay {*}$core -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
