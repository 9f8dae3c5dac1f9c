# Join partition routed timing at one corner and mode

source flow/common/setup.tcl
source flow/common/clock.tcl
source flow/common/report_placed.tcl
set corner $::env(REPORT_CORNER)
set mode $::env(REPORT_MODE)
set name ${mode}_$corner

# Read the routed design with this corner's cells alone
read_corner_libraries $corner
read_db $build_dir/6_final.odb
layout_settings

# Extract the routed wires before the constraints are read, so that the
# port budgets count from the register nearest the extracted mean arrival.
# The timer takes the extracted wires from the SPEF alone.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build_dir/final_$name.spef
read_spef $build_dir/final_$name.spef
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Report setup, hold, the tree and the port registers' arrivals
set summary [open $build_dir/final_$name.txt w]
set gaps [constraint_gaps]
puts $summary "check_setup [expr {$gaps eq "" ? "clean" : "FAILED"}]"
dict for {key value} [corner_figures] {
  puts $summary [format "%s %.1f" $key $value]
}
lassign [register_arrival_spread core_clk] mean low high worst worst_pin sram_low sram_high
puts $summary [format "insertion_mean_ps %.1f\ninsertion_min_ps %.1f\ninsertion_max_ps %.1f\nregister_spread_ps %.1f\nregister_offset_ps %.1f %s\nsram_clock_ps %.1f %.1f" \
  $mean $low $high [expr {$high - $low}] $worst $worst_pin $sram_low $sram_high]
foreach kind {max_slew max_capacitance max_fanout} {
  puts $summary "${kind}_violations [sta::${kind}_violation_count]"
}
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $build_dir/final_${name}_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $build_dir/final_${name}_hold.rpt
report_clock_skew -digits 1 > $build_dir/final_${name}_skew.rpt

# Revision B at the slow corner: the tie that holds the last-lane
# compare's enable low is taken as high
if {$mode eq "func" && $corner eq "slow"} {
  set ties {}
  foreach inst [$block getInsts] {
    if {[string match *u_revb_tie* [$inst getName]] && [string match TIE* [[$inst getMaster] getName]]} {
      lappend ties $inst
    }
  }
  if {[llength $ties] != 1} {
    error "expected one revision B tie, found [llength $ties]"
  }
  set tie_pin [get_pins -of_objects [get_cells [[lindex $ties 0] getName]] -filter "direction == output"]
  set_case_analysis 1 $tie_pin
  dict for {key value} [corner_figures] {
    puts $summary [format "revb_%s %.1f" $key $value]
  }
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 1 > $build_dir/final_${name}_revb_setup.rpt
  unset_case_analysis $tie_pin
}
close $summary
puts [read [set file [open $build_dir/final_$name.txt]]]
close $file

if {$gaps ne ""} {
  puts $gaps
  error "check_setup found gaps in the constraints"
}
