# Top level final database

source flow/common/setup.tcl
set ::clock_tree_built 1
open_step $::env(FINAL_FROM)
set block [ord::get_db_block]

# Rename the inner nets that still carry a port's name, as those between
# u_join3's scan outputs and the port buffers do. Written out as Verilog,
# such a net is the port itself, which then has two drivers.
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net ne "NULL" && $net ne [$bterm getNet]} {
    set inner "[regsub -all {[][]} [$bterm getName] _]inner"
    $net rename $inner
    puts "$level: net [$bterm getName] renamed $inner"
  }
}

# Check placement and antennas on the routed design
check_placement -verbose
set antennas [check_antennas -report_file $build_dir/final_antennas.rpt]

# Count the router's markers that are left
if {![file exists $build_dir/route_drc.rpt]} {
  error "the router left no report of its markers"
}
set markers 0
set file [open $build_dir/route_drc.rpt]
foreach line [split [read $file] \n] {
  if {[string match "violation type:*" [string trim $line]]} {
    incr markers
  }
}
close $file

# Count fill, taps, cells and macros, and the cells' share of the free
# core area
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
set floorplan [open $build_dir/floorplan.txt]
set free_area [lindex [regexp -inline -line {^free_area_um2 (\S+)} [read $floorplan]] 1]
close $floorplan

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
puts $report [format "utilization %.3f\nutilization_with_taps %.3f" \
  [expr {[dict get $areas cell] / $free_area}] [expr {([dict get $areas cell] + [dict get $areas tap]) / $free_area}]]
close $report
puts [read [set file [open $build_dir/final_summary.txt]]]
close $file
if {$markers > 0} {
  puts "$level: $markers router markers are left"
}
