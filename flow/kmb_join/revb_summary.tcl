# Join partition revision B summary

source flow/common/setup.tcl
read_libraries
read_db $build_dir/6_final.odb

# Count antennas and the router's markers that the change left
set antennas [check_antennas -report_file $build_dir/final_antennas.rpt]
if {![file exists $build_dir/route_drc.rpt]} {
  error "the router left no report of its markers"
}
set file [open $build_dir/route_drc.rpt]
set text [read $file]
close $file
set markers [llength [regexp -all -inline -line {^\s*violation type:} $text]]
if {$markers == 0 && [string trim $text] ne ""} {
  error "the router's report of markers has lines that are not understood"
}

set report [open $build_dir/final_summary.txt w]
puts $report "router_markers $markers"
puts $report "antenna_violations $antennas"
close $report
puts "$level: router markers $markers, antenna violations $antennas"
