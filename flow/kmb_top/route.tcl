# Top level detailed route

source flow/common/setup.tcl
set ::clock_tree_built 1
open_step 5_1_global_route
set_routing_layers -signal M2-M7 -clock M4-M7

# Route on M2 to M7, reaching the cells' pins on M1, with the slow corner
# alone loaded. With both corners and the built tree's clocks loaded, the
# router's markers grew from 191,000 to 964,000 in its first pass; with
# the slow corner alone they fell from 89,000 to 69,000.
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -droute_end_iter $::env(ROUTE_ITERATIONS) -output_drc $build_dir/route_drc.rpt -verbose 1

# Fill the gaps with filler cells, whose only metal is the supply rails
# that the grid already draws there. The smallest filler is on the
# dont-use list for synthesis only.
set fillers {}
foreach vt {R L SL} {
  foreach size {FILLER FILLERxp5} {
    lappend fillers ${size}_ASAP7_75t_$vt
  }
}
unset_dont_use $fillers
filler_placement $fillers
global_connect
check_placement -verbose

save_step 5_2_route
