# Top level: move the clock pin of a port register that the tree left far
# from the mean arrival onto a nearby leaf of the same ungated tree, on the
# routed design.
#
# The port budgets count from the mean clock arrival at the registers, and
# the specification holds each port register within 5% of the period
# (45.45 ps) of it. The tree builder balances the leaves only roughly, and
# the gated branches' clock gates time differently in sign-off than here
# (sign-off's view of the clock gate's clock arc has no condition), which
# moved the mean and one register 9 ps further apart there than here. So
# this stage holds each port register within PORT_CLOCK_TARGET ps of the
# mean at SS, below the limit, by moving a register that is farther onto
# the ungated leaf within PORT_CLOCK_REACH um whose arrival lies nearest
# the mean. The moved pins' old and new nets are routed again.

source flow/common/setup.tcl
source flow/common/clock.tcl
source flow/kmb_top/procs.tcl

define_corners slow
read_corner_libraries slow
read_db $build_dir/$::env(PORT_CLOCKS_FROM).odb
layout_settings
set_routing_layers -signal M2-M7 -clock M4-M7
clock_wire_settings
set block [ord::get_db_block]

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build_dir/$::env(PORT_CLOCKS_TO).spef
read_spef $build_dir/$::env(PORT_CLOCKS_TO).spef
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set target $::env(PORT_CLOCK_TARGET)
set reach [ord::microns_to_dbu $::env(PORT_CLOCK_REACH)]
set port_pins [port_register_clock_pins]
set report [open $build_dir/port_clocks.txt w]
set moved_nets {}
foreach clock {core_clk fabric_clk} {
  lassign [clock_spread $clock slow $port_pins] mean low high worst worst_pin count total
  set arrivals [dict get [::clock_arrival::sinks $clock] slow]
  set leaves [ungated_leaves [[$block findBTerm $clock] getNet]]
  set leaf_nets [lmap leaf $leaves {lindex $leaf 0}]

  # Each leaf's arrival, taken at its first register
  set leaf_time [dict create]
  dict for {pin time} $arrivals {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} continue
    set net [$iterm getNet]
    if {[lsearch -exact $leaf_nets $net] >= 0 && ![dict exists $leaf_time $net]} {
      dict set leaf_time $net $time
    }
  }

  dict for {pin time} $arrivals {
    set name [get_full_name $pin]
    if {$name ni $port_pins || abs($time - $mean) <= $target} continue
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {[lsearch -exact $leaf_nets $net] < 0} {
      error [format "$level: port register pin %s is %.1f ps from the mean of %s, on %s, which is no ungated leaf" \
        $name [expr {$time - $mean}] $clock [$net getName]]
    }
    lassign [$iterm getAvgXY] ok pin_x pin_y
    set best ""
    foreach leaf $leaves {
      lassign $leaf leaf_net driver
      if {$leaf_net eq $net || ![dict exists $leaf_time $leaf_net]} continue
      lassign [$driver getLocation] driver_x driver_y
      if {abs($driver_x - $pin_x) + abs($driver_y - $pin_y) > $reach} continue
      set offset [expr {abs([dict get $leaf_time $leaf_net] - $mean)}]
      if {$best eq "" || $offset < $best_offset} {
        set best $leaf_net
        set best_offset $offset
      }
    }
    if {$best eq "" || $best_offset > $target} {
      error [format "$level: no ungated leaf of %s within reach of %s comes within %.1f ps of the mean" $clock $name $target]
    }
    $iterm disconnect
    $iterm connect $best
    lappend moved_nets $net $best
    set line [format "%s: %s %.1f ps from the mean (%.1f ps), from %s to %s at %.1f ps from it" $clock $name \
      [expr {$time - $mean}] $mean [$net getName] [$best getName] [expr {[dict get $leaf_time $best] - $mean}]]
    puts $report $line
    puts "$level: $line"
  }
}
close $report

# Route the changed clock nets again
if {[llength $moved_nets]} {
  remove_fillers
  global_route -start_incremental
  foreach net [lsort -unique $moved_nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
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
} else {
  puts "$level: every port register lies within $target ps of its clock's mean arrival"
}

save_step $::env(PORT_CLOCKS_TO)
