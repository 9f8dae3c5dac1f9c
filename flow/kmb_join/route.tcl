# Join partition detailed route

source flow/common/setup.tcl
set ::clock_tree_built 1
open_step_corners 5_1_global_route {slow fast}
set_propagated_clock [all_clocks]
clock_wire_settings

# Fill every gap in the rows before routing, so that the router sees the
# decap cells' metal. The smallest filler is on the dont-use list for
# synthesis only.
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

# Route on M2 to M6, reaching the cells' pins on M1
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 \
  -output_drc $build_dir/route_drc.rpt -verbose 1

save_step 5_2_route
