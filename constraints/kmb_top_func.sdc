# Top level, functional mode

# Times in ps, capacitance in fF

# Core clock, 1.1 GHz
create_clock -name core_clk -period 909 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Fabric clock, 400 MHz
create_clock -name fabric_clk -period 2500 [get_ports fabric_clk]
set_clock_uncertainty -setup 27 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# On-chip variation on cells and nets
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the SRAM twice as much, since it has only a typical view
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Hold test_mode low, as functional operation requires. The reset
# synchronizer's bypass is timed in the shift mode instead.
set_case_analysis 0 [get_ports test_mode]

# Hold scan_en low at sign-off. The layout flow reads this file without
# SIGNOFF_MODE and leaves scan_en free, so that the shift paths into
# every scan input get their hold repair. scan_en only switches with the
# clocks at the shift rate, and the shift mode times it with its budget,
# so the flow takes no setup check from it at the functional rate.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  set_false_path -setup -from [get_ports scan_en]
}

# Drive and load at every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at this level's registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fabric_clk]

# Ingest stream, 40% of the core period outside the block
set ingest_inputs [get_ports {ingest_tvalid ingest_tdata[*] ingest_tkeep[*] ingest_tlast}]
set_input_delay {*}$core -max 363.6 $ingest_inputs
set_input_delay {*}$core -min 0 $ingest_inputs
set_output_delay {*}$core -max 363.6 [get_ports ingest_tready]
set_output_delay {*}$core -min 0 [get_ports ingest_tready]

# Egress stream, 591 ps outside the block. egress_tready reaches the load
# enables of the output slice's data registers, in ten groups of 32 bits,
# within the 291 ps left, and is timed as it is.
set egress_outputs [get_ports {egress_tvalid egress_tdata[*] egress_tkeep[*] egress_tlast}]
set_output_delay {*}$core -max 591 $egress_outputs
set_output_delay {*}$core -min 0 $egress_outputs
set_input_delay {*}$core -max 591 [get_ports egress_tready]
set_input_delay {*}$core -min 0 [get_ports egress_tready]

# AHB-Lite and its interrupt, 50% of the fabric period
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] irq}]
set_input_delay {*}$fabric -max 1250 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1250 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# Fabric reset, released on a fabric clock edge as AHB-Lite requires
set_input_delay {*}$fabric -max 1250 [get_ports fabric_rst_n]
set_input_delay {*}$fabric -min 0 [get_ports fabric_rst_n]

# Core reset, asynchronous. It reaches the clearing flops of the reset
# synchronizer, which resolve its release, and the test inputs of the
# synchronizer's bypass cells, so its paths are bounded to one core period
# instead of timed against the clock, and take no hold check.
# The zero input delay only anchors the port to the core clock's edge at
# the pin, not at the registers' mean arrival, because the bound ignores
# clock latency and would otherwise lose the whole insertion delay.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_max_delay 909 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# The port's release at the clearing flops' asynchronous pins, which
# all_registers -data_pins includes with their recovery checks, is
# resolved by the synchronizer's stages, so no recovery check is taken
# from the port. In functional mode test_mode holds the bypass cell of
# each copy of the synchronizer, whose test input is the only other load
# of the port: it ends there, at the bound above, and reaches no clock-
# gate enable, partition pin or output, so no exception names those.
set_false_path -setup -from [get_ports core_rst_n] -to [all_registers -data_pins]

# Scan chains, 50% of the period of their own clock. Chain 15 holds the
# fabric-domain flops, the other chains the core-domain flops.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
  scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
  scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max 454.5 [concat $core_scan_inputs [get_ports scan_en]]
set_input_delay {*}$core -min 0 [concat $core_scan_inputs [get_ports scan_en]]
set_output_delay {*}$core -max 454.5 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$fabric -max 1250 [get_ports scan_in[15]]
set_input_delay {*}$fabric -min 0 [get_ports scan_in[15]]
set_output_delay {*}$fabric -max 1250 [get_ports scan_out[15]]
set_output_delay {*}$fabric -min 0 [get_ports scan_out[15]]

# Time the links into the partitions' scan inputs for setup in the shift
# mode only. In functional mode scan_en is low, so no partition flop takes
# its scan input. The partition's RTL reads scan_in nowhere, and layout
# connects it only to the scan inputs of the chain heads, which the
# partition's equivalence check (scan_en at 0) is to prove. The
# partitions' timing views still time these pins whatever scan_en holds,
# and the scan ports' budget of half the period leaves nothing for the
# partition's own path from scan_in. Hold stays, as shift needs it.
set_false_path -setup -to [get_pins u_join*/scan_in*]

# Bound every path between the two clocks to one core period. Each one
# ends on the first stage of a two-stage synchronizer (halt, busy, halted,
# each bit of the Gray-coded completion count and the core reset flag, and
# in revision B the overflow request and acknowledge), which resolves it,
# so it needs no hold check. The bound keeps the data of a crossing within
# one destination cycle of its source.
set_max_delay 909 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
