# fundao_qm scan shift mode (ps, fF)

# Clocks
# The tester drives one 100 MHz scan clock on both clock ports.
create_clock -name clk -period 10000 -waveform {0 5000} [get_ports clk]
create_clock -name clk_cfg -period 10000 -waveform {0 5000} [get_ports clk_cfg]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# scan_en is held high for the whole shift, so every scan flop takes SI and
# every clock gate is open. test_mode is high in every test mode, which takes
# the core reset straight from its synchronizer.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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

# Tester budgets
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set cfg_edge [at_mean_arrival clk_cfg]

# AXI4-Lite ports and their reset on clk_cfg
set cfg_in [get_ports cfg_* -filter "direction == input"]
set cfg_out [get_ports cfg_* -filter "direction == output"]
set_input_delay {*}$cfg_edge -max 3000 $cfg_in
set_input_delay {*}$cfg_edge -min 0 $cfg_in
set_output_delay {*}$cfg_edge -max 3000 $cfg_out
set_output_delay {*}$cfg_edge -min 0 $cfg_out

# Every other port on clk
set core_in [get_ports {ing_* grt_* fb_* eg_* scan_en test_mode scan_in* rst_n} -filter "direction == input"]
set core_out [get_ports {ing_* grt_* fb_* eg_* scan_out*} -filter "direction == output"]
set_input_delay {*}$core_edge -max 3000 $core_in
set_input_delay {*}$core_edge -min 0 $core_in
set_output_delay {*}$core_edge -max 3000 $core_out
set_output_delay {*}$core_edge -min 0 $core_out
