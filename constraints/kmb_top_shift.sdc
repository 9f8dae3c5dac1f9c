# Top level, scan shift mode

# Times in ps, capacitance in fF

# Both clocks at the shift rate, 100 MHz
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
create_clock -name fabric_clk -period 10000 [get_ports fabric_clk]
set_clock_uncertainty -setup 27 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# On-chip variation on cells and nets
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the SRAM twice as much, since it has only a typical view
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Leave scan_en free, so that its change between shift and capture is
# timed at every scan flop and clock gate of both domains. Its budget is
# with the chain ports below.

# Hold test_mode high, as the tester does in every test mode, so that
# core_rst_n drives the core flops' synchronous reset past the reset
# synchronizer
set_case_analysis 1 [get_ports test_mode]

# Drive and load at every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at this level's registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fabric_clk]

# Chain inputs and outputs, 50% of the shift period. Chain 15 holds the
# fabric-domain flops, the other chains the core-domain flops.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
  scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
  scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max 5000 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 5000 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$fabric -max 5000 [get_ports scan_in[15]]
set_input_delay {*}$fabric -min 0 [get_ports scan_in[15]]
set_output_delay {*}$fabric -max 5000 [get_ports scan_out[15]]
set_output_delay {*}$fabric -min 0 [get_ports scan_out[15]]

# Scan enable, 50% of the shift period, to the flops of both domains
set_input_delay {*}$core -max 5000 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$fabric -max 5000 -add_delay [get_ports scan_en]
set_input_delay {*}$fabric -min 0 -add_delay [get_ports scan_en]

# Resets, held high by the tester and timed as synchronous inputs, 40%
# of the shift period. In test_mode core_rst_n bypasses the reset
# synchronizer, and also reaches ingest_tready and egress_tvalid without
# a flop on the way.
set_input_delay {*}$core -max 4000 [get_ports core_rst_n]
set_input_delay {*}$core -min 0 [get_ports core_rst_n]
set_input_delay {*}$fabric -max 4000 [get_ports fabric_rst_n]
set_input_delay {*}$fabric -min 0 [get_ports fabric_rst_n]

# Functional ports, 40% of the shift period, so that no path from or to
# them is left untimed while the tester holds them
set core_inputs [get_ports {ingest_tvalid ingest_tdata[*] ingest_tkeep[*] ingest_tlast egress_tready}]
set core_outputs [get_ports {ingest_tready egress_tvalid egress_tdata[*] egress_tkeep[*] egress_tlast}]
set fabric_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set fabric_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] irq}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$fabric -max 4000 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max 4000 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# Bound every path between the two clocks to one shift period. No chain
# mixes the domains, so each such path ends on the first stage of a
# two-stage synchronizer, which resolves it, and needs no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
