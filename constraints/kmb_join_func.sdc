# Join partition, functional mode

# Times in ps, capacitance in fF

# Core clock, 1.1 GHz
create_clock -name core_clk -period 909 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# On-chip variation on cells and nets
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the SRAM twice as much, since it has only a typical view
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Drive and load at every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at this level's registers.
# Every input comes from a register stage of the top placed beside the
# partition, and every output goes to a register slice beside it, so each
# side of the boundary gets about 200 ps (22% of the period). The top's own
# hold repair at those registers covers the early side, taken as 0 here.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set budget 200

# Broadcast from the top's sorted list
set_input_delay {*}$outside -max $budget [get_ports bcast_*]
set_input_delay {*}$outside -min 0 [get_ports bcast_*]

# Pair beats to the top's egress
set_output_delay {*}$outside -max $budget [get_ports {pair_valid pair_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {pair_valid pair_data[*]}]
set_input_delay {*}$outside -max $budget [get_ports pair_ready]
set_input_delay {*}$outside -min 0 [get_ports pair_ready]

# Status to the top
set_output_delay {*}$outside -max $budget [get_ports stat_*]
set_output_delay {*}$outside -min 0 [get_ports stat_*]

# Reset and partition number
set_input_delay {*}$outside -max $budget [get_ports {core_rst_n part_index[*]}]
set_input_delay {*}$outside -min 0 [get_ports {core_rst_n part_index[*]}]

# Scan ports, timed at the functional clock too so that layout repairs them
set_input_delay {*}$outside -max $budget [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode scan_in[*]}]
set_output_delay {*}$outside -max $budget [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]
