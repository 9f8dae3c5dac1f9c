# generated-by: the timer under test
###############################################################################
# Created by write_sdc
###############################################################################
current_design tiny
###############################################################################
# Timing Constraints
###############################################################################
create_clock -name core_clk -period 909.0000 [get_ports {core_clk}]
set_clock_uncertainty -setup 27.0000 core_clk
set_clock_uncertainty -hold 8.0000 core_clk
set_propagated_clock [get_clocks {core_clk}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_reg[0]$_DFF_P_/CLK}] [get_ports {data_in[0]}]
set_input_delay 200.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_reg[0]$_DFF_P_/CLK}] [get_ports {data_in[0]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_reg[0]$_DFF_P_/CLK}] [get_ports {data_in[1]}]
set_input_delay 200.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_reg[0]$_DFF_P_/CLK}] [get_ports {data_in[1]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -add_delay [get_ports {rst_n}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_reg[0]$_DFF_P_/CLK}] [get_ports {data_out}]
set_output_delay 200.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_reg[0]$_DFF_P_/CLK}] [get_ports {data_out}]
set_max_delay -ignore_clock_latency\
    -from [get_ports {rst_n}] 909.0000
set_false_path -setup\
    -from [get_ports {rst_n}]\
    -to [list [get_pins {u_reg[0]$_DFF_P_/D}]\
           [get_pins {u_reg[1]$_DFF_P_/D}]]
###############################################################################
# Environment
###############################################################################
set_load -pin_load 5.0000 [get_ports {data_out}]
set_driving_cell -library slow_library -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {data_in[0]}]
set_driving_cell -library slow_library -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {data_in[1]}]
set_case_analysis 0 [get_ports {test_mode}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeram_256x128/fakeram_256x128}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeram_256x128/fakeram_256x128}]
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeram_256x128/fakeram_256x128}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeram_256x128/fakeram_256x128}]
###############################################################################
# Design Rules
###############################################################################
