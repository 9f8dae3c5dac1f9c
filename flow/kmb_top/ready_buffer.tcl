# Top level: move egress_tready's port buffer next to its pin, on the
# routed design.
#
# egress_tready has 291 ps to reach the output registers' enables at SS.
# Placement can leave the port's buffer well away from the pin, since the
# buffer has only two loads in a crowded column: one layout put it 50 um
# north of the pin with both loads 43 um south of it, so the port's path
# ran 100 um further than it needed, and the routed setup slack into the
# output registers was -31.2 ps. This stage moves the buffer to the free
# sites nearest the pin when it stands more than READY_BUFFER_REACH um
# away, and routes its nets again.

source flow/common/setup.tcl

read_corner_libraries slow
read_db $build_dir/$::env(READY_FROM).odb
layout_settings
set_routing_layers -signal M2-M7 -clock M4-M7
clock_wire_settings
set block [ord::get_db_block]

# Find the port's buffer
set bterm [$block findBTerm egress_tready]
set buffers {}
foreach iterm [[$bterm getNet] getITerms] {
  set inst [$iterm getInst]
  if {[string match BUF* [[$inst getMaster] getName]]} {
    lappend buffers $inst
  }
}
if {[llength $buffers] != 1} {
  error "$level: egress_tready drives [llength $buffers] buffers, not one"
}
set buffer [lindex $buffers 0]
set pin [$bterm getBBox]
set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
set box [$buffer getBBox]
set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
set distance_um [ord::dbu_to_microns $distance]
puts [format "$level: %s stands %.1f um from the egress_tready pin" [$buffer getName] $distance_um]

if {$distance_um > $::env(READY_BUFFER_REACH)} {
  # Free the rows, set the buffer beside the pin inside the core, and let
  # legalization take the nearest free sites
  remove_fillers
  global_route -start_incremental
  set core [$block getCoreArea]
  set x [expr {min($pin_x, [$core xMax]) - [[$buffer getMaster] getWidth]}]
  set y [expr {max([$core yMin], min($pin_y, [$core yMax] - [[$buffer getMaster] getHeight]))}]
  $buffer setPlacementStatus PLACED
  $buffer setLocation $x $y
  detailed_placement
  set box [$buffer getBBox]
  set moved [ord::dbu_to_microns [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]]
  puts [format "$level: %s moved to %.1f um from the pin" [$buffer getName] $moved]
  foreach iterm [$buffer getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_connect
  global_route -end_incremental

  # Fill the rows again and route the changes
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
}

save_step $::env(READY_TO)
