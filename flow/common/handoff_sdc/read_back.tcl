# Hand-off constraints read back on the hand-off netlist

source flow/common/setup.tcl
set corner $::env(HANDOFF_CORNER)
set sdc $::env(HANDOFF_SDC)
set figures_file $::env(HANDOFF_FIGURES)

# Read the hand-off netlist alone, as an integrator's timer would, with
# this corner's cells and views
read_abstracts
read_corner_libraries $corner
read_verilog $::env(HANDOFF_NETLIST)
link_design $level

# Read the plain constraints, failing on any object that they name and the
# netlist lacks, then the parasitics, so that the port loads are taken
# with the wires
read_constraints $sdc
read_spef $::env(HANDOFF_SPEF)

# Report the worst setup and hold slack and their paths
set figures {}
foreach {side check} {max setup min hold} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    error "no $check path is timed with $sdc"
  }
  set end [lindex $ends 0]
  lappend figures "${check}_worst_slack_ps [format %.2f [worst_slack -$side]]"
  lappend figures "${check}_tns_ps [format %.2f [total_negative_slack -$side]]"
  lappend figures "${check}_endpoint [get_full_name [$end pin]]"
}
report_checks -path_delay max -format full_clock_expanded -digits 1 > [file rootname $figures_file]_setup.rpt
report_checks -path_delay min -format full_clock_expanded -digits 1 > [file rootname $figures_file]_hold.rpt

set file [open $figures_file w]
puts $file [join [concat [list "sdc $sdc" "corner $corner"] $figures] \n]
close $file
puts "$level: [join $figures {, }] with $sdc at $corner"
