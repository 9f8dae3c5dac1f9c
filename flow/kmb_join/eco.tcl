# Join partition timing repair on the routed design, at one corner

source flow/common/setup.tcl
source flow/common/report_placed.tcl
set corner $::env(ECO_CORNER)

# Read the routed design with this corner's cells alone, as sign-off
# times it, since a session with both corners loaded read hold at the
# input ports and the SRAM inputs up to 45 ps better than either alone
read_corner_libraries $corner
read_db $build_dir/$::env(ECO_FROM).odb
layout_settings
clock_wire_settings

# Free the rows for repair cells
remove_fillers

# Extract the wires before the constraints are read, so that the port
# budgets count from the register nearest the extracted mean arrival.
# The timer takes the extracted wires from the SPEF alone.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build_dir/$::env(ECO_TO).spef
read_spef $build_dir/$::env(ECO_TO).spef
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Repair the misses that the extracted wires show, hold at the input ports
# and the SRAM inputs among them, and route the changed nets again
puts [format "$level: before repair at $corner, setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
global_route -start_incremental

# Buffer each input port that still meets logic directly, so that every
# port that switches has a cell of its own at the pin
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL" || [$net getName] eq "core_clk"} continue
  set direct 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set direct 1
    }
  }
  if {$direct} {
    set name [regsub -all {[][]} [$bterm getName] _]
    insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R -buffer_name port_$name -net_name port_$name
    puts "$level: buffered input [$bterm getName]"
  }
}

# Buffer each scan output at its pin. The chains are stitched after the
# ports are buffered, so a chain's last flop can drive its scan output
# over a long wire, whose capacitance the partition's timing view then
# gives as the pin's own: at the top, chain 10's output reached 339 ps
# of slew against 320 at SS.
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || ![string match scan_out* [$bterm getName]]} continue
  set net [$bterm getNet]
  set driver [[$net getFirstOutput] getInst]
  if {![string match BUF* [[$driver getMaster] getName]]} {
    set name [regsub -all {[][]} [$bterm getName] _]
    insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_R -buffer_name port_$name -net_name port_$name
    puts "$level: buffered output [$bterm getName]"
  }
}

# Mend slew on the extracted wires first, with 5% of each limit in hand
# for sign-off's own extraction: the scan input's port buffer drove 108 um
# of M5 into a large inverter, 337 ps against 320 at SS in sign-off
repair_design -slew_margin 5
repair_timing -setup_margin 5 -hold_margin 6
detailed_placement
global_connect
global_route -end_incremental

# Fill the rows again and route the changes and what the fill displaced
set fillers {}
foreach vt {R L SL} {
  foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${size}_ASAP7_75t_$vt
  }
}
unset_dont_use $fillers
filler_placement $fillers
global_connect
check_placement -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 \
  -output_drc $build_dir/route_drc.rpt -verbose 1

save_step $::env(ECO_TO)

# Report the repaired timing on freshly extracted wires, once the database
# is saved, since extraction drops the router's patches
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build_dir/$::env(ECO_TO).spef
read_spef $build_dir/$::env(ECO_TO).spef
puts [format "$level: after repair at $corner, setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
