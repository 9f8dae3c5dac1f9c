# Flat timing across the hierarchy

source scripts/targets/level_session.tcl
set out_dir $::env(TARGETS_OUT)
set label "$mode [dict get {slow SS fast FF} $corner]"
file mkdir $out_dir

# Name the level that holds a pin: the top or a partition instance
proc region {pin} {
  set owner [in_partition [get_full_name $pin]]
  return [expr {$owner eq "" ? "top" : $owner}]
}

proc path_text {path_end} {
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  return [format "%.1f ps, %s -> %s" [ps [$path_end slack]] $start $end]
}

# Gaps that check_setup finds, less the spare flops of every level, whose
# clock pins are tied off on purpose, and less the input ports that drive
# nothing, which the interface leaves unused and sign-off's structure
# check lists with their reasons
proc unread_input {item} {
  set port [get_ports -quiet $item]
  expr {[llength $port] == 1 && [get_property $port direction] eq "input" &&
    [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]] == 0}
}
proc level_gaps {} {
  with_output_to_variable text { check_setup -verbose }
  set gaps {}
  set kept {}
  set header ""
  foreach line [concat [split $text \n] [list "Warning: end"]] {
    if {[regexp {^(Warning|Error):} $line]} {
      if {$header ne "" && ([llength $kept] || ![regexp {unclocked|unconstrained} $header])} {
        lappend gaps $header {*}$kept
      }
      set header $line
      set kept {}
    } elseif {[string trim $line] ne "" && ![string match spare_* [lindex [split [string trim $line] /] end-1]] &&
              ![unread_input [string trim $line]]} {
      lappend kept $line
    }
  }
  return [join $gaps \n]
}

# Check the annotation and the constraints
parasitics_item $label
set gaps [level_gaps]
set file [open $out_dir/check_setup.rpt w]
puts $file $gaps
close $file
item "constraints $label" [expr {$gaps eq "" ? "check_setup clean" : "[lindex [split $gaps \n] 0] (check_setup.rpt)"}] \
  "check_setup clean" [expr {$gaps eq ""}]

# Sort the worst path of each endpoint by the levels that it joins
set boundary {}
foreach instance $partitions {
  foreach pin [get_pins $instance/*] {
    if {[get_property $pin direction] ne "internal" && ![string match */core_clk [get_full_name $pin]]} {
      lappend boundary $pin
    }
  }
}
set endpoint_count 5000
foreach {side check} {max setup min hold} {
  set worst [ps [sta::worst_slack_cmd $side]]
  set total [ps [sta::total_negative_slack_cmd $side]]
  set ends [find_timing_paths -path_delay $side -group_path_count $endpoint_count -endpoint_path_count 1 -sort_by_slack]
  set classes [dict create]
  foreach path_end $ends {
    set from [region [get_property $path_end startpoint]]
    set to [region [get_property $path_end endpoint]]
    set class [expr {$from eq $to ? ($from eq "top" ? "inside top" : "inside partition") : "across boundary"}]
    set slack [ps [$path_end slack]]
    if {![dict exists $classes $class]} {
      dict set classes $class [list $path_end 0 0.0]
    }
    lassign [dict get $classes $class] first count sum
    if {$slack < 0} {
      incr count
      set sum [expr {$sum + $slack}]
    }
    dict set classes $class [list $first $count $sum]
  }

  # Judge the whole design, then show the worst path of each class
  set first [lindex $ends 0]
  item "$check $label" [format "WNS %.1f ps, TNS %.1f ps, worst %s" [expr {min(0.0, $worst)}] $total \
    [expr {$first eq "" ? "none" : [path_text $first]}]] "WNS 0 ps" [expr {$first ne "" && $worst >= 0.0}]
  if {[llength $ends] > 0 && [ps [[lindex $ends end] slack]] < 0} {
    note "$check: the classes below cover only the [llength $ends] worst ends, all of which fail"
  }
  foreach class {"inside top" "inside partition" "across boundary"} {
    if {[dict exists $classes $class]} {
      lassign [dict get $classes $class] path_end count sum
      note [format "%s %s: %d violating ends, TNS %.1f ps, worst %s" $check $class $count $sum [path_text $path_end]]
    } else {
      note "$check $class: no path among the $endpoint_count worst ends"
    }
  }

  # Time every path through a partition's pins on its own
  if {[llength $boundary] > 0} {
    set crossing [find_timing_paths -path_delay $side -through $boundary -group_path_count 1 -sort_by_slack]
    if {[llength $crossing] == 0} {
      error "no timed path through the partitions' pins"
    }
    note "$check through partition pins: worst [path_text [lindex $crossing 0]]"
    report_checks -path_delay $side -through $boundary -group_path_count 10 -endpoint_path_count 1 \
      -format full_clock_expanded -fields {fanout capacitance slew} -digits 1 > $out_dir/${check}_boundary.rpt
  }
  report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 1 > $out_dir/${check}.rpt
}
finish
