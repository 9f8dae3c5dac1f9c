# Join partition final database

source flow/common/setup.tcl
set ::clock_tree_built 1
open_step 5_4_eco_slow
set block [ord::get_db_block]

# Check placement and antennas on the routed design
check_placement -verbose
set antennas [check_antennas -report_file $build_dir/final_antennas.rpt]

# Count the router's markers that are left
set markers 0
if {![file exists $build_dir/route_drc.rpt]} {
  error "the router left no report of its markers"
}
set file [open $build_dir/route_drc.rpt]
set text [read $file]
close $file
foreach line [split $text \n] {
  if {[string match "violation type:*" [string trim $line]]} {
    incr markers
  }
}
if {$markers == 0 && [string trim $text] ne ""} {
  error "the router's report of markers has lines that are not understood"
}

# Count fill and cells, and the cells' share of the rows beside the SRAMs
set counts [dict create fill 0 tap 0 cell 0 macro 0]
set areas [dict create fill 0.0 tap 0.0 cell 0.0 macro 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set kind tap
  } elseif {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    set kind fill
  } else {
    set kind cell
  }
  dict incr counts $kind
  dict set areas $kind [expr {[dict get $areas $kind] + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set free_area [expr {$core_area - [dict get $areas macro]}]

# Write the final database, DEF and netlist
save_step 6_final
write_def $build_dir/final.def
write_verilog $build_dir/final.v

set report [open $build_dir/final_summary.txt w]
puts $report "router_markers $markers"
puts $report "antenna_violations $antennas"
dict for {kind count} $counts {
  puts $report [format "%s_instances %d\n%s_area_um2 %.1f" $kind $count $kind [dict get $areas $kind]]
}
puts $report [format "utilization_cells %.3f\nutilization_cells_taps %.3f" \
  [expr {[dict get $areas cell] / $free_area}] [expr {([dict get $areas cell] + [dict get $areas tap]) / $free_area}]]
close $report
puts [read [set file [open $build_dir/final_summary.txt]]]
close $file
if {$markers > 0} {
  error "$markers router markers are left"
}
