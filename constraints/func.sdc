# fundao_qm functional mode (ps, fF)

# Clocks
# clk_cfg is the SoC's divide-by-two of clk, so both start at 0 and every other
# clk rising edge meets a clk_cfg rising edge.
create_clock -name clk -period 813.8 -waveform {0 406.9} [get_ports clk]
create_clock -name clk_cfg -period 1627.6 -waveform {0 813.8} [get_ports clk_cfg]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# scan_en and test_mode are tied low by the SoC outside test. Holding them at 0
# keeps every scan flop on its D input, leaves each clock gate to its enable and
# keeps both reset synchronizers in the reset paths.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {clk clk_cfg}]
set_load 10 [all_outputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so they get 10% instead of 5%.
foreach macro {fakeram7_256x256 fakeram7_256x32 fakeregfile_128x64 fakeram7_2048x39} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set cfg_edge [at_mean_arrival clk_cfg]

# Ingress, west
set ingress_in [get_ports {ing_tdata* ing_tkeep* ing_tlast ing_tuser* ing_tvalid}]
set_input_delay {*}$core_edge -max 330 $ingress_in
set_input_delay {*}$core_edge -min 0 $ingress_in
set_output_delay {*}$core_edge -max 330 [get_ports ing_tready]
set_output_delay {*}$core_edge -min 0 [get_ports ing_tready]

# Grants and feedback, north
set north_in [get_ports {grt_data* grt_valid fb_data* fb_valid}]
set north_out [get_ports {grt_ready fb_ready}]
set_input_delay {*}$core_edge -max 370 $north_in
set_input_delay {*}$core_edge -min 0 $north_in
set_output_delay {*}$core_edge -max 370 $north_out
set_output_delay {*}$core_edge -min 0 $north_out

# Egress, east
set egress_out [get_ports {eg_tdata* eg_tkeep* eg_tlast eg_tuser* eg_tvalid}]
set_input_delay {*}$core_edge -max 410 [get_ports eg_tready]
set_input_delay {*}$core_edge -min 0 [get_ports eg_tready]
set_output_delay {*}$core_edge -max 410 $egress_out
set_output_delay {*}$core_edge -min 0 $egress_out

# AXI4-Lite, south, on clk_cfg
set cfg_in [get_ports cfg_* -filter "direction == input && name != cfg_rst_n"]
set cfg_out [get_ports cfg_* -filter "direction == output"]
set_input_delay {*}$cfg_edge -max 730 $cfg_in
set_input_delay {*}$cfg_edge -min 0 $cfg_in
set_output_delay {*}$cfg_edge -max 730 $cfg_out
set_output_delay {*}$cfg_edge -min 0 $cfg_out

# Test ports, south
set test_in [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$core_edge -max 370 $test_in
set_input_delay {*}$core_edge -min 0 $test_in
set_output_delay {*}$core_edge -max 410 [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0 [get_ports scan_out*]

# Resets
# rst_n and cfg_rst_n are asynchronous to both clocks and each enters a
# two-flop synchronizer (fqm_sync in u_clkrst). The wire to the first stage is
# bounded to one period of its clock, and hold is cut because the synchronizer
# resolves an arrival at any time. The zero input delays only give the paths
# a launching clock, so that no endpoint is left unconstrained, and the bound
# then measures the wire and buffers from the pin.
set_input_delay {*}$core_edge 0 [get_ports rst_n]
set_input_delay {*}$cfg_edge 0 [get_ports cfg_rst_n]
set_max_delay -ignore_clock_latency 813.8 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 1627.6 -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports cfg_rst_n]
