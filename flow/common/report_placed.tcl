# Timing and checks of a placed level

# Worst setup slack and total negative slack, in ps
proc setup_figures {} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  return [list $worst $total]
}

# Start, end and logic depth of the worst setup path
proc worst_path {} {
  with_output_to_variable text { report_checks -path_delay max -digits 1 }
  if {![regexp {Startpoint: (\S+)} $text -> start] || ![regexp {Endpoint: (\S+)} $text -> end]} {
    return "none"
  }
  set path_end [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
  set cells {}
  set launched 0
  foreach pin [lreverse [[$path_end path] pins]] {
    set inst [get_full_name [$pin instance]]
    if {$inst eq $start || [get_full_name $pin] eq $start} {
      set launched 1
    }
    if {$launched && $inst ne "" && [lindex $cells end] ne $inst} {
      lappend cells $inst
    }
  }
  return [format "%s -> %s, %d cells between" $start $end [expr {max(0, [llength $cells] - 2)}]]
}

# Gaps that check_setup finds, less the spare flops, whose clock pins are
# tied off on purpose
proc constraint_gaps {} {
  with_output_to_variable text { check_setup -verbose }
  set gaps {}
  set header ""
  set kept {}
  foreach line [split $text \n] {
    if {[string match "Warning:*" $line] || [string match "Error:*" $line]} {
      if {$header ne "" && ([llength $kept] || ![regexp {unclocked} $header])} {
        lappend gaps $header {*}$kept
      }
      set header $line
      set kept {}
    } elseif {[string trim $line] ne "" && ![string match spare_* [string trim $line]]} {
      lappend kept $line
    }
  }
  if {$header ne "" && ([llength $kept] || ![regexp {unclocked} $header])} {
    lappend gaps $header {*}$kept
  }
  return [join $gaps \n]
}

# Cells whose supply pins are on no net
proc unpowered_cells {block} {
  set names {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend names [$inst getName]
        break
      }
    }
  }
  return $names
}

# Static IR drop of one rail in percent, each SRAM taken at its power
# figure, read from the tool's report
proc rail_drop {block net sram_watts} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set_pdnsim_inst_power -inst [$inst getName] -power $sram_watts
    }
  }
  with_output_to_variable text { analyze_power_grid -net $net }
  if {![regexp {Percentage drop\s*:\s*([0-9.eE+-]+)} $text -> percent]} {
    error "no drop figure for $net"
  }
  return $percent
}

# Report the placed design at the slow corner with estimated parasitics,
# once as revision A and once with the revision B tie taken as high
proc report_placed {block build_dir revb_pattern} {
  set summary [open $build_dir/place_summary.txt w]

  # Unconstrained endpoints and other gaps in the constraints
  set gaps [constraint_gaps]
  set file [open $build_dir/place_check_setup.rpt w]
  puts $file $gaps
  close $file
  puts $summary "check_setup [expr {$gaps eq "" ? "clean" : "FAILED"}]"

  # Revision A
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 1 > $build_dir/place_setup.rpt
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 1 > $build_dir/place_hold.rpt
  lassign [setup_figures] worst total
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts $summary [format "setup_wns_ps %.1f\nsetup_tns_ps %.1f\nhold_wns_ps %.1f" \
    [expr {min(0, $worst)}] $total $hold]
  puts $summary [format "setup_worst_slack_ps %.1f" $worst]
  puts $summary "worst_path [worst_path]"

  # Revision B: the tie that holds the last-lane compare's enable low is
  # taken as high, so that revision A's layout covers the equal path. The
  # tie must still reach every reader that it had at the floorplan.
  set ties {}
  foreach inst [$block getInsts] {
    if {[string match $revb_pattern [$inst getName]] && [string match TIE* [[$inst getMaster] getName]]} {
      lappend ties $inst
    }
  }
  if {[llength $ties] != 1} {
    error "expected one revision B tie, found [llength $ties]"
  }
  set tie_pin [get_pins -of_objects [get_cells [[lindex $ties 0] getName]] -filter "direction == output"]
  set tie_net [[lindex [[lindex $ties 0] getITerms] 0] getNet]
  foreach iterm [[lindex $ties 0] getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie_net [$iterm getNet]
    }
  }
  set tie_pins [expr {[llength [$tie_net getITerms]] - 1}]
  regexp {revb_tie_readers (\d+)} [read [set file [open $build_dir/floorplan.txt]]] -> floorplan_pins
  close $file
  puts $summary "revb_tie_pins $tie_pins of $floorplan_pins"
  set_case_analysis 1 $tie_pin
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 1 > $build_dir/place_setup_revb.rpt
  lassign [setup_figures] worst_b total_b
  puts $summary [format "revb_setup_wns_ps %.1f\nrevb_setup_tns_ps %.1f\nrevb_setup_worst_slack_ps %.1f" \
    [expr {min(0, $worst_b)}] $total_b $worst_b]
  puts $summary "revb_worst_path [worst_path]"

  # Show that the case reaches the compares: the gates that read the tie
  # pass no path in revision A, whose constant blocks them, and do here
  set readers {}
  foreach pin [get_pins -of_objects [get_nets -of_objects $tie_pin] -filter "direction == input"] {
    lappend readers {*}[get_pins -of_objects [$pin instance] -filter "direction == output"]
  }
  set tie_paths [find_timing_paths -path_delay max -through $readers -group_path_count 1]
  if {[llength $tie_paths] == 0} {
    error "no timed path through the gates that read the revision B tie"
  }
  puts $summary [format "revb_tie_readers %d\nrevb_tie_path_worst_slack_ps %.1f" \
    [llength $readers] [sta::time_sta_ui [[lindex $tie_paths 0] slack]]]
  unset_case_analysis $tie_pin

  # Threshold voltages, SLVT being held to a quarter of the standard cells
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
  puts $summary [format "standard_cells %d\nslvt_share_pct %.2f\nstandard_cell_area_um2 %.1f" \
    $cells $slvt_share [standard_cell_area]]

  # Scan flops left out of the chains
  set unstitched [unstitched_scan_flops $block]
  puts $summary "unstitched_scan_flops [llength $unstitched]"

  # Supplies and static IR drop, with each SRAM at 6 mW
  set unpowered [unpowered_cells $block]
  puts $summary "unpowered_cells [llength $unpowered]"
  set drops {}
  foreach net {VDD VSS} {
    set connected [check_power_grid -net $net]
    set drop [rail_drop $block $net 0.006]
    lappend drops $drop
    puts $summary [format "%s_grid_connected %s\n%s_ir_drop_pct %.2f" $net $connected $net $drop]
  }

  # Slew, capacitance and fan-out left after repair
  foreach kind {max_slew max_capacitance max_fanout} {
    puts $summary "${kind}_violations [sta::${kind}_violation_count]"
  }

  # Spares within 50 um of every cell, at 2 to 3% of the cell area
  close $summary
  set spares [check_spares $block 50.0 0.02 0.03]
  set summary [open $build_dir/place_summary.txt a]
  puts $summary $spares
  close $summary

  if {$gaps ne ""} {
    puts $gaps
    error "check_setup found gaps in the constraints"
  }
  if {$tie_pins != $floorplan_pins} {
    error "the revision B tie reaches $tie_pins pins, against $floorplan_pins at the floorplan"
  }
  if {[llength $unstitched]} {
    error "[llength $unstitched] scan flops are in no chain, such as [lindex $unstitched 0]"
  }
  if {[llength $unpowered]} {
    error "[llength $unpowered] cells have a supply pin on no net, such as [lindex $unpowered 0]"
  }
  foreach drop $drops {
    if {$drop > 1.0} {
      error "static IR drop of $drop% is over the partition's 1%"
    }
  }
  if {$slvt_share > 25.0} {
    error [format "SLVT cells are %.1f%% of the standard cells" $slvt_share]
  }

  # Mark the checks as passed
  set file [open $build_dir/place_checks.ok w]
  puts $file "check_setup clean, SLVT share, spares"
  close $file
}

# Setup and hold WNS and TNS at one corner, or over all if none is named,
# in ps
proc corner_figures {{corner ""}} {
  set figures {}
  set scope [expr {$corner eq "" ? {} : [list -corner $corner]}]
  foreach {side name} {max setup min hold} {
    set worst [worst_slack -$side {*}$scope]
    set total [total_negative_slack -$side {*}$scope]
    lappend figures ${name}_wns_ps [expr {min(0.0, $worst)}] ${name}_tns_ps $total ${name}_worst_slack_ps $worst
  }
  return $figures
}
