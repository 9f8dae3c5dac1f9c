# Top level: bring port registers that the routed clock tree left early
# back towards the mean clock arrival, on the routed design, ahead of the
# ECOs.
#
# The tree is balanced on estimated clock wires. Once routed, the leaves
# of the egress column came 25 to 44 ps ahead of the mean arrival at SS,
# while the port budgets count from the mean. An early output register
# loses nothing on its output's setup, but fails its output's hold at FF
# by as much as it is early, and the hold repair then strings buffers
# onto the output (146 ps of them on egress_tdata[154] in one layout, which
# left its setup 10.8 ps short at SS). An early register also has that
# much less time for egress_tready, which reaches the output slice's load
# enables in 291 ps at best (-16.5 ps after the ECOs in the same layout).
#
# For each ungated leaf of core_clk whose port registers arrive more than
# PORT_SKEW_LIMIT ps ahead of the mean at SS, this stage puts one buffer
# in front of those registers' clock pins alone, beside them, and picks
# its size so that their mean arrival comes nearest the level's mean. The
# other registers of the leaf stay on it. The new nets are routed, and
# the result is written to port_skew.txt.

source flow/common/setup.tcl
source flow/common/clock.tcl
source flow/kmb_top/procs.tcl

define_corners slow
read_corner_libraries slow
read_db $build_dir/$::env(PORT_SKEW_FROM).odb
layout_settings
set_routing_layers -signal M2-M7 -clock M4-M7
clock_wire_settings
set block [ord::get_db_block]

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build_dir/$::env(PORT_SKEW_TO).spef
read_spef $build_dir/$::env(PORT_SKEW_TO).spef
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set limit $::env(PORT_SKEW_LIMIT)
set clock core_clk
# Buffers from the strongest (least delay) to the weakest
set ladder {BUFx12f BUFx10 BUFx8 BUFx6f BUFx5 BUFx4f BUFx4}
set ladder [lmap size $ladder {string cat $size _ASAP7_75t_L}]
unset_dont_use $ladder

set port_pins [port_register_clock_pins]
lassign [clock_spread $clock slow $port_pins] mean
set arrivals [dict get [::clock_arrival::sinks $clock] slow]
set leaf_nets [lmap leaf [ungated_leaves [[$block findBTerm $clock] getNet]] {lindex $leaf 0}]

# Early port registers by leaf
set early [dict create]
dict for {pin time} $arrivals {
  set name [get_full_name $pin]
  if {$name ni $port_pins || $time - $mean >= -$limit} continue
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {[lsearch -exact $leaf_nets $net] < 0} continue
  dict lappend early [$net getName] [list $iterm $pin]
}

set report [open $build_dir/port_skew.txt w]
puts $report [format "mean arrival of %s at SS before: %.1f ps; limit %.1f ps" $clock $mean $limit]

# Mean arrival of a list of clock pins at SS, in ps, from a list of
# pairs of the database's pin and the timer's
proc pins_mean {pairs clock} {
  set sum 0.0
  foreach pair $pairs {
    set sum [expr {$sum + [pin_clock_arrival [get_full_name [lindex $pair 1]] $clock slow]}]
  }
  return [expr {$sum / [llength $pairs]}]
}

if {![dict size $early]} {
  puts $report "no port register is more than $limit ps ahead of the mean"
} else {
  remove_fillers
  global_route -start_incremental
  set inserted {}
  set index 0
  dict for {net_name iterms} $early {
    set net [$block findNet $net_name]
    set before [pins_mean $iterms $clock]
    # Beside the registers: the mean of their pins
    set sx 0
    set sy 0
    foreach pair $iterms {
      lassign [[lindex $pair 0] getAvgXY] ok x y
      incr sx $x
      incr sy $y
    }
    set x [ord::dbu_to_microns [expr {$sx / [llength $iterms]}]]
    set y [ord::dbu_to_microns [expr {$sy / [llength $iterms]}]]
    set pins [lmap pair $iterms {lindex $pair 1}]
    set buffer [insert_buffer -buffer_cell [lindex $ladder 0] -load_pins $pins -location [list $x $y] \
      -buffer_name port_skew_$index -net_name port_skew_$index]
    set inst [$block findInst [get_full_name $buffer]]
    # Take the size whose arrival comes nearest the mean
    set best ""
    foreach size $ladder {
      $inst swapMaster [[ord::get_db] findMaster $size]
      set offset [expr {[pins_mean $iterms $clock] - $mean}]
      if {$best eq "" || abs($offset) < abs($best_offset)} {
        set best $size
        set best_offset $offset
      }
    }
    $inst swapMaster [[ord::get_db] findMaster $best]
    lappend inserted [list $inst $net $iterms $before $best]
    incr index
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_placement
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

  # Arrivals on the routed wires
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $build_dir/$::env(PORT_SKEW_TO).spef
  read_spef $build_dir/$::env(PORT_SKEW_TO).spef
  lassign [clock_spread $clock slow $port_pins] mean_after low high worst worst_pin
  puts $report [format "mean arrival after: %.1f ps; port register farthest from it: %s at %.1f ps" \
    $mean_after $worst_pin $worst]
  foreach item $inserted {
    lassign $item inst net iterms before size
    puts $report [format "%s (%s) on %s: %d port registers from %.1f to %.1f ps off the mean" [$inst getName] $size \
      [$net getName] [llength $iterms] [expr {$before - $mean}] [expr {[pins_mean $iterms $clock] - $mean_after}]]
  }
}
close $report
puts [read [set file [open $build_dir/port_skew.txt]]]
close $file

save_step $::env(PORT_SKEW_TO)
