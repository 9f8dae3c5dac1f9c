# Plain hand-off constraints of one mode

source flow/common/setup.tcl
source flow/common/handoff_sdc/inventory.tcl
set mode $::env(HANDOFF_MODE)
set source_sdc $::env(SDC_FILE)
set prefix $::env(HANDOFF_PREFIX)
file mkdir [file dirname $prefix]

# Read the routed design with one corner's cells and hand-off parasitics
# alone, so that the port budgets count from the register nearest that
# corner's mean clock arrival, as the flow's routed report of the corner
# does
set corner $::env(HANDOFF_CORNER)
read_corner_libraries $corner
read_db $build_dir/6_final.odb
read_spef $::env(HANDOFF_SPEF)

# Resolve the mode as sign-off does, with the clock trees built
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1

# Name an object by its handle, or keep a plain word
proc object_name {word} {
  if {![regexp {^_[0-9a-f]+_p_(\w+)$} $word -> type]} {
    return $word
  }
  if {$type eq "Clock"} {
    return [get_name $word]
  }
  return [get_full_name $word]
}

# Find the comment block that gives a command's reason. The command's
# text is looked up in the source file, and the search walks up past the
# other commands of its group, stopping at a blank line.
set source_lines [split [read [set file [open $source_sdc]]] \n]
close $file
set used_lines {}
proc reason_of {text} {
  global source_lines used_lines
  set first [string trim [lindex [split $text \n] 0]]
  set found -1
  for {set index 0} {$index < [llength $source_lines]} {incr index} {
    if {[string trim [lindex $source_lines $index]] eq $first && $index ni $used_lines} {
      set found $index
      break
    }
  }
  if {$found < 0} {
    return {}
  }
  lappend used_lines $found
  set comment {}
  for {set index [expr {$found - 1}]} {$index >= 0} {incr index -1} {
    set line [string trim [lindex $source_lines $index]]
    if {$line eq ""} {
      break
    }
    if {[string match #* $line]} {
      set comment [linsert $comment 0 [string trim [string range $line 1 end]]]
    } elseif {[llength $comment]} {
      break
    }
  }
  if {![llength $comment]} {
    return {}
  }
  return [list [expr {$found + 1}] $comment]
}

# Record every constraint command as the timer runs it
set inventory {}
set reasons {}
foreach command $::handoff::commands {
  if {[info commands ::$command] eq ""} {
    continue
  }
  rename ::$command ::handoff::real_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set entries [::handoff::entries COMMAND $args object_name]
    lappend ::inventory {*}$entries
    if {"COMMAND" in $::handoff::reasoned} {
      set caller [info frame -1]
      set reason [reason_of [expr {[dict exists $caller cmd] ? [dict get $caller cmd] : ""}]]
      if {[llength $reason]} {
        foreach entry $entries {
          dict set ::reasons $entry $reason
        }
      }
    }
    uplevel 1 [list ::handoff::real_COMMAND {*}$args]
  }]
}

# Read the constraints and propagate the clocks, as the flow's routed
# reports and sign-off time them
read_constraints $source_sdc
set_propagated_clock [all_clocks]
foreach command $::handoff::commands {
  if {[info commands ::handoff::real_$command] ne ""} {
    rename ::$command {}
    rename ::handoff::real_$command ::$command
  }
}

# Write the constraints as the timer holds them
write_sdc -no_timestamp -digits 4 $prefix.raw.sdc
set file [open $prefix.source.txt w]
foreach entry [lsort -unique $inventory] {
  puts $file $entry
}
close $file
set file [open $prefix.reasons.txt w]
dict for {entry reason} $reasons {
  puts $file [list $entry $source_sdc {*}$reason]
}
close $file
puts "$level: wrote $prefix.raw.sdc, [llength [lsort -unique $inventory]] constraints, [dict size $reasons] with reasons"
