# Small top, a clock too fast for the paths between partitions

create_clock -name core_clk -period 60 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 10 [get_ports data_in]
set_input_delay {*}$outside -min 0 [get_ports data_in]
set_output_delay {*}$outside -max 10 [get_ports data_out]
set_output_delay {*}$outside -min 0 [get_ports data_out]
