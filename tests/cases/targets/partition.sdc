# Small partition, a 100 ps clock

create_clock -name core_clk -period 100 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 20 [get_ports {bcast_valid pair_ready}]
set_input_delay {*}$outside -min 0 [get_ports {bcast_valid pair_ready}]
set_output_delay {*}$outside -max 20 [get_ports {pair_valid stat_busy}]
set_output_delay {*}$outside -min 0 [get_ports {pair_valid stat_busy}]
