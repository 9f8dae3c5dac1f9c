# Top level routed timing at one corner and mode

source flow/common/setup.tcl
source flow/common/report_placed.tcl
source flow/kmb_top/procs.tcl
set corner $::env(REPORT_CORNER)
set mode $::env(REPORT_MODE)
set name ${mode}_$corner

# Read the routed design with this corner's cells and views alone, and
# the constraints as sign-off reads them, scan_en held by the mode
define_corners $corner
read_corner_libraries $corner
read_db $build_dir/6_final.odb
layout_settings
set ::env(SIGNOFF_MODE) $mode

# Extract the routed wires before the constraints are read, so that the
# port budgets count from the extracted mean arrival. Extraction refuses
# a layout with shorts, and the timing is then taken from wires estimated
# on the placement, which the summary says.
if {[catch {extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules} message]} {
  puts "$level: no extraction ($message), wires estimated on the placement"
  estimate_parasitics -placement
  set parasitics estimated_placement
} else {
  # The timer takes extracted wires from a SPEF alone
  write_spef $build_dir/final_$name.spef
  read_spef $build_dir/final_$name.spef
  set parasitics extracted
}
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Report setup, hold, the trees and the port registers' arrivals
set summary [open $build_dir/final_$name.txt w]
set gaps [constraint_gaps]

# Take out the input ports that drive nothing, which check_setup lists as
# unconstrained endpoints once repair has removed their idle buffers. The
# interface leaves these bits unused, and sign-off's structure check lists
# each with its reason.
set sections {}
set unread 0
foreach line [split $gaps \n] {
  set item [string trim $line]
  if {[string match "Warning:*" $line] || [string match "Error:*" $line]} {
    lappend sections [list $line]
    continue
  }
  set port [get_ports -quiet $item]
  if {[llength $port] == 1 && [get_property $port direction] eq "input" &&
      [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]] == 0} {
    incr unread
    continue
  }
  lset sections end [concat [lindex $sections end] [list $line]]
}
set gaps [join [lmap section $sections { expr {[llength $section] > 1 || ![regexp {unconstrained endpoints} [lindex $section 0]] ? [join $section \n] : [continue]} }] \n]
puts "$level: $unread unread input ports left out of the constraint gaps"
puts $summary "parasitics $parasitics"
puts $summary "check_setup [expr {$gaps eq "" ? "clean" : "FAILED"}]"
dict for {key value} [corner_figures] {
  puts $summary [format "%s %.1f" $key $value]
}
report_clock_figures $summary $corner
foreach kind {max_slew max_capacitance max_fanout} {
  puts $summary "${kind}_violations [sta::${kind}_violation_count]"
}

# Time the scan links that end on or leave a partition's scan pins,
# which the partition's views time whatever scan_en holds
set scan_links [dict create \
  into_partitions [list -to [get_pins u_join*/scan_in*]] \
  out_of_partitions [list -from [get_pins u_join*/scan_out*]]]
dict for {link selection} $scan_links {
  foreach {side check} {max setup min hold} {
    set ends [find_timing_paths -path_delay $side {*}$selection -group_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
      puts $summary "scan_${link}_${check}_slack_ps none"
    } else {
      puts $summary [format "scan_%s_%s_slack_ps %.1f" $link $check [sta::time_sta_ui [[lindex $ends 0] slack]]]
    }
  }
}
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $build_dir/final_${name}_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $build_dir/final_${name}_hold.rpt
report_clock_skew -digits 1 > $build_dir/final_${name}_skew.rpt
close $summary
puts [read [set file [open $build_dir/final_$name.txt]]]
close $file

if {$gaps ne ""} {
  puts $gaps
  error "check_setup found gaps in the constraints"
}
