# clocks at the lane pins, each with phase 0 at the boundary
create_clock -name clk_core -period 1000 -waveform {0 500} [get_ports clk_core]
create_clock -name clk_half -period 2000 -waveform {0 500} [get_ports clk_half]
create_clock -name clk_qtr -period 4000 -waveform {0 500} [get_ports clk_qtr]

# uncertainty: setup 3% of each period, hold 8 ps
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -setup 60 [get_clocks clk_half]
set_clock_uncertainty -setup 120 [get_clocks clk_qtr]
set_clock_uncertainty -hold 8 [all_clocks]

# Between two of the lane's clocks the top's distribution adds its budget at
# the lane's pins (constraints/meq_lane.clock_budget.tcl): the setup figure on
# top of the capture clock's 3%, the hold figure on top of the 8 ps.
source constraints/meq_lane.clock_budget.tcl
set budget_corner [meq_lane_budget_corner]
set setup_uncertainty {clk_core 30 clk_half 60 clk_qtr 120}
foreach launch {clk_core clk_half clk_qtr} {
  foreach capture {clk_core clk_half clk_qtr} {
    if {$launch eq $capture} continue
    lassign [meq_lane_clock_budget $budget_corner $launch $capture] setup_budget hold_budget
    set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] \
      -setup [expr {[dict get $setup_uncertainty $capture] + $setup_budget}]
    set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] -hold [expr {8 + $hold_budget}]
  }
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# functional mode: the clock gate's test enable is low
set_case_analysis 0 [get_ports scan_mode]
# functional mode: the flip-flops take D, the chains are idle
set_case_analysis 0 [get_ports scan_en]

# derates, early and late, on cells and nets
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# a neighbour's driver and load on every port
# The abstract is written without drivers, because write_timing_model would
# count one into every arc.
if {![info exists ::abstract_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# budgets count from the mean clock arrival at the lane's registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set half [at_mean_arrival clk_half]
set qtr [at_mean_arrival clk_qtr]

# playback, south edge: the top keeps 40 ps of the 650 ps port budget for its buffer
set playback_in [get_ports {pb_valid pb_data[*]}]
set_input_delay {*}$core -max 690 $playback_in
set_input_delay {*}$core -min 40 $playback_in
set_output_delay {*}$core -max 750 [get_ports pb_ready]
set_output_delay {*}$core -min 0 [get_ports pb_ready]

# partial sums: valid 250 ps after the mean arrival
set partial_sums [get_ports {ps_valid ps_data[*]}]
set_output_delay {*}$core -max 750 $partial_sums
set_output_delay {*}$core -min 0 $partial_sums

# resets, registered once in the top over the lane and again at the lane's edge
set_input_delay {*}$core -max 500 [get_ports rst_core_n]
set_input_delay {*}$core -min 40 [get_ports rst_core_n]
set_input_delay {*}$half -max 1000 [get_ports rst_half_n]
set_input_delay {*}$half -min 40 [get_ports rst_half_n]
set_input_delay {*}$qtr -max 2000 [get_ports rst_qtr_n]
set_input_delay {*}$qtr -min 40 [get_ports rst_qtr_n]

# configuration bus, clk_half: registered on both sides, half the period each
set config_in [get_ports {cfg_sel cfg_we cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$half -max 1000 $config_in
set_input_delay {*}$half -min 40 $config_in
set_output_delay {*}$half -max 1000 [get_ports {cfg_rdata[*]}]
set_output_delay {*}$half -min 0 [get_ports {cfg_rdata[*]}]

# error broadcast, clk_qtr: half the period each side
set error_in [get_ports {err_valid err_data[*]}]
set_input_delay {*}$qtr -max 2000 $error_in
set_input_delay {*}$qtr -min 40 $error_in

# tap bus, clk_qtr: half the period each side
set tap_in [get_ports {tap_addr[*] tap_we tap_wdata[*] tap_snap}]
set_input_delay {*}$qtr -max 2000 $tap_in
set_input_delay {*}$qtr -min 40 $tap_in
set_output_delay {*}$qtr -max 2000 [get_ports {tap_rdata[*]}]
set_output_delay {*}$qtr -min 0 [get_ports {tap_rdata[*]}]

# scan, wired straight to the top's scan ports; timed on clk_core outside shift
set scan_in [get_ports {scan_mode scan_en scan_in[*]}]
set_input_delay {*}$core -max 500 $scan_in
set_input_delay {*}$core -min 40 $scan_in
set_output_delay {*}$core -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
