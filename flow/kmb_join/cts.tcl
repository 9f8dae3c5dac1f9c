# Join partition clock tree

source flow/common/setup.tcl
source flow/common/clock.tcl
source flow/common/report_placed.tcl
open_step_corners 3_place {slow fast}
set block [ord::get_db_block]
clock_wire_settings

# Take the SRAM clock pins off core_clk while the tree is built
set srams [detach_macro_clocks $block clk]
puts "$level: [llength $srams] SRAM clock pins detached"

# Build one tree of large buffers, skew bounded so that the port registers
# stay close to the mean arrival that the port budgets count from
set tree_buffers {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# Hold the register clock pins to 50 ps at the slow corner, so that the
# edges stay under sign-off's 60 ps at the typical corner (the tree's own
# aim left 60.4 ps there, and an aim of 70 ps set by the clock path's
# transition limit 72.9 ps)
build_clock_tree BUFx12f_ASAP7_75t_L $tree_buffers 25 50

# Hang the SRAMs on the register tree, each through a buffer of its own so
# that its pin does not slow the registers of a leaf, and even the tree out
set root_net [$block findNet core_clk]
attach_macro_clocks_buffered $srams $root_net
even_clock_tree 25
global_connect

# Read the constraints again, so that the port budgets count from the
# registers' mean arrival through the built tree, with its wires estimated
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Repair slew and load, then setup, then hold at both corners. The SRAM
# inputs need 50 ps of hold, which their Liberty asks for.
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 6 -max_buffer_percent 10

# Legalize and connect the new cells' supplies
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement

# Report the tree and the repaired timing
set report [open $build_dir/cts_summary.txt w]
foreach corner {slow fast} {
  lassign [register_arrival_spread core_clk $corner] mean low high worst worst_pin sram_low sram_high
  puts $report [format "%s_insertion_mean_ps %.1f\n%s_insertion_min_ps %.1f\n%s_insertion_max_ps %.1f\n%s_skew_ps %.1f\n%s_register_offset_ps %.1f %s\n%s_sram_clock_ps %.1f %.1f" \
    $corner $mean $corner $low $corner $high $corner [expr {$high - $low}] $corner $worst $worst_pin $corner $sram_low $sram_high]
  dict for {name value} [corner_figures $corner] {
    puts $report [format "%s_%s %.1f" $corner $name $value]
  }
}
foreach kind {max_slew max_capacitance max_fanout} {
  puts $report "${kind}_violations [sta::${kind}_violation_count]"
}
puts $report [format "standard_cell_area_um2 %.1f" [standard_cell_area]]
close $report
report_clock_skew > $build_dir/cts_skew.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $build_dir/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $build_dir/cts_hold.rpt
puts [read [set file [open $build_dir/cts_summary.txt]]]
close $file

save_step 4_cts
