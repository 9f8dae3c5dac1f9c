# Top level timing repair on the routed design, at one corner and mode

source flow/common/setup.tcl
source flow/common/report_placed.tcl
set corner $::env(ECO_CORNER)

# Read the routed design with this corner's cells alone, as sign-off
# times it
read_corner_libraries $corner
read_db $build_dir/$::env(ECO_FROM).odb
layout_settings
set_routing_layers -signal M2-M7 -clock M4-M7
clock_wire_settings

# Free the rows for repair cells
remove_fillers

# Extract the wires before the constraints are read, so that the port
# budgets count from the extracted mean arrival. The timer takes the
# extracted wires from the SPEF alone.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build_dir/$::env(ECO_TO).spef
read_spef $build_dir/$::env(ECO_TO).spef
set ::clock_tree_built 1
set mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "func"}]
if {$mode eq "shift"} {
  read_constraints $::env(SHIFT_SDC_FILE)
} else {
  read_constraints $::env(SDC_FILE)
}
set_propagated_clock [all_clocks]

# Repair the misses that the extracted wires show and route the changed
# nets again. Setup keeps 10 ps in hand: sign-off's own extraction read
# egress_tready into the output registers 3.3 ps worse than this one
# (+2.1 ps here, -1.2 ps there) with a margin of 5.
# In the shift mode only hold is repaired, since its setup slack is large.
puts [format "$level: before repair at $corner in $mode, setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
global_route -start_incremental
if {$mode eq "shift"} {
  repair_timing -hold -hold_margin 6
} else {
  repair_timing -setup_margin 10 -hold_margin 6
}
detailed_placement
global_connect
global_route -end_incremental

# Take up the wires of the nets that the last route left with a marker,
# so that the router finds them another way to their pins
set block [ord::get_db_block]
set marked {}
set file [open $build_dir/route_drc.rpt]
foreach line [split [read $file] \n] {
  foreach source [regexp -all -inline {net:\S+} $line] {
    lappend marked [string range $source 4 end]
  }
}
close $file
foreach name [lsort -unique $marked] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    puts "$level: wires of $name taken up"
  }
}

# Fill the rows again and route the changes and what the fill displaced.
# Wide decoupling cells take most of the empty strips and columns, which
# the smallest fillers alone filled with 2.4 million cells.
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
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -droute_end_iter $::env(ROUTE_ITERATIONS) -output_drc $build_dir/route_drc.rpt -verbose 1

save_step $::env(ECO_TO)

# Report the repaired timing on freshly extracted wires, once the database
# is saved, since extraction drops the router's patches
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build_dir/$::env(ECO_TO).spef
read_spef $build_dir/$::env(ECO_TO).spef
puts [format "$level: after repair at $corner in $mode, setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
