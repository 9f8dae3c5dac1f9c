# Top level placed report

source flow/common/setup.tcl
source flow/common/spares.tcl
source flow/common/report_placed.tcl
open_step 3_place
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
estimate_parasitics -placement
set summary [open $build_dir/place_summary.txt w]

# Find gaps in the constraints
with_output_to_variable text { check_setup -verbose }
set gaps [string trim $text]
set file [open $build_dir/place_check_setup.rpt w]
puts $file $gaps
close $file
puts $summary "check_setup [expr {$gaps eq "" ? "clean" : "FAILED"}]"

# Report setup and hold at the slow corner
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $build_dir/place_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $build_dir/place_hold.rpt
lassign [setup_figures] worst total
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts $summary [format "setup_wns_ps %.1f\nsetup_tns_ps %.1f\nsetup_worst_slack_ps %.1f\nhold_wns_ps %.1f" \
  [expr {min(0, $worst)}] $total $worst $hold]

# Name the worst setup path over every path group
set worst_end ""
foreach path_end [find_timing_paths -path_delay max -group_path_count 1] {
  if {$worst_end eq "" || [$path_end slack] < [$worst_end slack]} {
    set worst_end $path_end
  }
}
set pins [[$worst_end path] pins]
puts $summary "worst_path [get_full_name [lindex $pins end]] -> [get_full_name [lindex $pins 0]]"

# Report the interface paths by name: the egress ready, the broadcast
# into the partitions and the pair beats out of them
set partition_inputs [get_pins -of_objects [get_cells u_join*] -filter "direction == input"]
set partition_outputs [get_pins -of_objects [get_cells u_join*] -filter "direction == output"]
set paths [dict create \
  egress_tready [list -from [get_ports egress_tready]] \
  egress_outputs [list -to [get_ports egress_t*]] \
  ingest_inputs [list -from [get_ports ingest_t*]] \
  broadcast_into_partitions [list -to [get_pins u_join*/bcast_*]] \
  partition_inputs [list -to $partition_inputs] \
  partition_outputs [list -from $partition_outputs] \
  fabric_clock [list -from [get_clocks fabric_clk] -to [get_clocks fabric_clk]]]
dict for {name selection} $paths {
  report_checks -path_delay max {*}$selection -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 1 > $build_dir/place_$name.rpt
  set ends [find_timing_paths -path_delay max {*}$selection -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    error "no timing path for $name"
  }
  puts $summary [format "slack_%s_ps %.1f" $name [sta::time_sta_ui [[lindex $ends 0] slack]]]
}

# Check that every cell, SRAM and partition has both supplies
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne [expr {$type eq "POWER" ? "VDD" : "VSS"}]} {
      incr unconnected
      if {$unconnected <= 10} {
        puts "supply: [$inst getName] [[$iterm getMTerm] getName] is not connected"
      }
    }
  }
}
puts $summary "unconnected_supply_pins $unconnected"

# Check the grid's connection and the static IR drop of each rail, each
# SRAM at 6 mW and each partition at the power of its view's corner
set partition_file [open $::env(PARTITION_POWER)]
set partition_watts [lindex [read $partition_file] 1]
close $partition_file
foreach inst [$block getInsts] {
  switch -- [[$inst getMaster] getName] {
    fakeram_256x128 { set_pdnsim_inst_power -inst [$inst getName] -power 0.006 }
    kmb_join { set_pdnsim_inst_power -inst [$inst getName] -power $partition_watts }
  }
}
set worst_drop 0.0
foreach net {VDD VSS} {
  set connected [check_power_grid -net $net]
  with_output_to_variable text { analyze_power_grid -net $net }
  if {![regexp {Percentage drop\s*:\s*([0-9.eE+-]+)} $text -> drop]} {
    error "no drop figure for $net"
  }
  set worst_drop [expr {max($worst_drop, $drop)}]
  puts $summary [format "%s_grid_connected %s\n%s_ir_drop_pct %.3f" $net $connected $net $drop]
}
puts $summary [format "partition_power_w %.4f" $partition_watts]

# Check that the macros are placed, fixed, inside the core and apart
set core [$block getCoreArea]
set macro_faults 0
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "macro: [$inst getName] is not fixed"
    incr macro_faults
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "macro: [$inst getName] lies outside the core"
    incr macro_faults
  }
  foreach other $boxes {
    lassign $other name x_low y_low x_high y_high
    if {[$box xMin] < $x_high && [$box xMax] > $x_low && [$box yMin] < $y_high && [$box yMax] > $y_low} {
      puts "macro: [$inst getName] overlaps $name"
      incr macro_faults
    }
  }
  lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts $summary "macro_faults $macro_faults"

# Measure the channels between the partitions
set partition_boxes [lsort -integer -index 1 [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "kmb_join" ? [list [$inst getName] [[$inst getBBox] yMin] [[$inst getBBox] yMax]] : [continue]}
}]]
set widest 0.0
for {set index 1} {$index < [llength $partition_boxes]} {incr index} {
  set gap [ord::dbu_to_microns [expr {[lindex $partition_boxes $index 1] - [lindex $partition_boxes $index-1 2]}]]
  set widest [expr {max($widest, $gap)}]
}
puts $summary [format "widest_channel_um %.3f" $widest]

# Count cells, thresholds and utilization against the free area
set counts [dict create LVT 0 RVT 0 SLVT 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  switch -glob -- [$master getName] {
    *_ASAP7_75t_SL { dict incr counts SLVT }
    *_ASAP7_75t_L { dict incr counts LVT }
    *_ASAP7_75t_R { dict incr counts RVT }
  }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
set slvt_share [expr {100.0 * [dict get $counts SLVT] / $cells}]
set floorplan [open $build_dir/floorplan.txt]
set free_area [lindex [regexp -inline -line {^free_area_um2 (\S+)} [read $floorplan]] 1]
close $floorplan
set area [standard_cell_area]
puts $summary [format "standard_cells %d\nslvt_share_pct %.2f\nstandard_cell_area_um2 %.1f\nutilization %.3f" \
  $cells $slvt_share $area [expr {$area / $free_area}]]

# Spares within 50 um of every cell, at 2 to 3% of the cell area
puts $summary [check_spares $block 50.0 0.02 0.03]
close $summary

if {$gaps ne ""} {
  puts $gaps
  error "check_setup found gaps in the constraints"
}
if {$unconnected || $macro_faults} {
  error "$unconnected unconnected supply pins, $macro_faults macro faults"
}
if {$worst_drop > 1.0} {
  error [format "static IR drop of %.2f%% is over the top's 1%%" $worst_drop]
}
if {$widest > 10.0} {
  error "a channel between partitions is $widest um wide"
}
if {$slvt_share > 25.0} {
  error [format "SLVT cells are %.1f%% of the standard cells" $slvt_share]
}
