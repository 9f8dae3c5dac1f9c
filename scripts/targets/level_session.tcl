# Timing session of one level with its partitions' own netlists

source flow/common/setup.tcl

set check_name $::env(TARGETS_CHECK)
set corner $::env(TARGETS_CORNER)
set mode $::env(TARGETS_MODE)
set sdc_file $::env(TARGETS_SDC)
set top_module $::env(TARGETS_TOP)
set top_netlist $::env(TARGETS_NETLIST)
set top_spef $::env(TARGETS_SPEF)
set partition_netlist [expr {[info exists ::env(TARGETS_PARTITION_NETLIST)] ? $::env(TARGETS_PARTITION_NETLIST) : ""}]
set partition_spef [expr {[info exists ::env(TARGETS_PARTITION_SPEF)] ? $::env(TARGETS_PARTITION_SPEF) : ""}]
set partitions [expr {[info exists ::env(TARGETS_PARTITIONS)] ? $::env(TARGETS_PARTITIONS) : ""}]
set passed 0
set failed 0

# Print one item with its figure, its limit and the verdict
proc item {name figure limit ok} {
  global passed failed check_name
  puts [format "%s: %-30s %s, limit %s: %s" $check_name $name $figure $limit [expr {$ok ? "PASS" : "FAIL"}]]
  if {$ok} {
    incr passed
  } else {
    incr failed
  }
}

proc note {text} {
  global check_name
  puts "$check_name:   $text"
}

# Name an input with its date, failing if it is missing
proc input_file {path {quiet 0}} {
  if {![file readable $path] || [file size $path] == 0} {
    error "cannot read $path"
  }
  if {!$quiet} {
    note "input $path of [clock format [file mtime $path] -format {%Y-%m-%d %H:%M:%S} -gmt 1] UTC"
  }
  return $path
}

# Close the check with its count, and fail if an item failed
proc finish {} {
  global passed failed
  puts "$passed passed, $failed failed"
  if {$failed > 0} {
    exit 1
  }
}

proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

# Each netlist and its parasitics must come from their database as it
# stands, since the flow may write a level's database again meanwhile
proc not_older {path reference} {
  if {[file mtime [input_file $path 1]] < [file mtime $reference]} {
    error "$path is older than $reference"
  }
}
if {[info exists ::env(TARGETS_DB)]} {
  set reference [input_file $::env(TARGETS_DB)]
  not_older $top_netlist $reference
  not_older $top_spef $reference
}
if {[info exists ::env(TARGETS_PARTITION_DB)]} {
  set reference [input_file $::env(TARGETS_PARTITION_DB)]
  if {[llength $partitions] > 0} {
    not_older $partition_netlist $reference
    not_older $partition_spef $reference
  } else {
    not_older $top_netlist $reference
    not_older $top_spef $reference
  }
}

# Read the corner's cells, the netlists and their parasitics
foreach lib $::env(TARGETS_LIBS) {
  read_liberty [input_file $lib 1]
}
read_verilog [input_file $top_netlist]
if {[llength $partitions] > 0} {
  read_verilog [input_file $partition_netlist]
}
link_design $top_module
read_spef [input_file $top_spef]

# Parasitics written by the project's own step say how they were made;
# any other file is taken as extracted by the flow's routed timing
set source_file [file rootname $top_spef].source
set parasitics_source extracted
if {[file readable $source_file]} {
  set file [open $source_file]
  set parasitics_source [string trim [read $file]]
  close $file
}
note "$top_module parasitics $parasitics_source"
if {[llength $partitions] > 0} {
  input_file $partition_spef
}
foreach instance $partitions {
  read_spef -path $instance $partition_spef
}
note "$top_module linked with [llength $partitions] partitions, $mode mode at the $corner corner"

# Count the drivers without parasitics that drive a load. The spare
# cells' outputs and their tie nets are left out, since no path runs
# through them before a metal change uses them.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated_all]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "cannot read the parasitic annotation report"
}
set unannotated $partial
set unloaded 0
set spare_drivers 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name] || [string match {\[*} $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    error "cannot find the unannotated driver $name"
  }
  if {[regexp {(^|/)spare_[^/]*/[^/]+$} $name]} {
    incr spare_drivers
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  set loads [expr {$net eq "" ? {} : [get_pins -quiet -of_objects $net -filter "direction == input"]}]
  if {[llength $loads] == 0} {
    incr unloaded
  } else {
    incr unannotated
  }
}
note "$unannotated_all drivers without parasitics: $spare_drivers of spare cells, $unloaded without a load, $unannotated others; $partial in part"

# Judge the parasitics: extracted, and every loaded driver annotated
proc parasitics_item {label} {
  global parasitics_source unannotated
  item "parasitics $label" "$parasitics_source, $unannotated loaded drivers without parasitics" \
    "extracted, 0 without" [expr {$parasitics_source eq "extracted" && $unannotated == 0}]
}

# Take the port budgets from the mean clock arrival at this level's own
# registers, as sign-off does where the SRAMs and partitions are views.
# Linked from Liberty alone, the SRAMs are no macros to the helper that
# the constraints source, and it counts every register of the clock, so
# its list of sinks loses the SRAMs and the partitions' registers here.
set macro_cells {fakeram_*}
proc own_level_sinks {} {
  if {[info commands ::clock_arrival::sinks] eq ""} {
    error "the clock arrival helper has no sinks procedure to narrow"
  }
  if {[info commands ::clock_arrival::all_sinks] ne ""} {
    return
  }
  rename ::clock_arrival::sinks ::clock_arrival::all_sinks
  proc ::clock_arrival::sinks {clock} {
    set found {}
    dict for {scene pins} [register_sinks $clock] {
      dict for {pin time} $pins {
        if {[in_partition [get_full_name $pin]] eq ""} {
          dict set found $scene $pin $time
        }
      }
    }
    return $found
  }
}

# Clock arrivals at the registers of every level, the SRAMs left out
proc register_sinks {clock} {
  global macro_cells
  set found {}
  dict for {scene pins} [::clock_arrival::all_sinks $clock] {
    dict for {pin time} $pins {
      set cell [get_property [$pin instance] ref_name]
      set macro 0
      foreach pattern $macro_cells {
        if {[string match $pattern $cell]} {
          set macro 1
        }
      }
      if {!$macro} {
        dict set found $scene $pin $time
      }
    }
  }
  return $found
}

proc in_partition {name} {
  global partitions
  foreach instance $partitions {
    if {[string match $instance/* $name]} {
      return $instance
    }
  }
  return ""
}

# Read the constraints as sign-off reads them, scan_en held by the mode
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
rename source level_source
proc source {args} {
  set status [catch {uplevel 1 [list level_source {*}$args]} result options]
  if {[info commands ::clock_arrival::sinks] ne ""} {
    own_level_sinks
  }
  return -options $options $result
}
set status [catch {read_constraints [input_file $sdc_file]} message]
rename source {}
rename level_source source
if {$status} {
  error $message
}
if {[info commands ::clock_arrival::all_sinks] eq ""} {
  error "the constraints never sourced the clock arrival helper"
}

# Exceptions that end on a partition's pin end on a hierarchical pin in
# the flat netlist, where no path ends, so each is set again through the
# pin. This keeps the exception's meaning and written reason.
set file [open $sdc_file]
set text [string map [list "\\\n" " "] [read $file]]
close $file
foreach line [split $text \n] {
  if {![regexp {^\s*(set_false_path|set_multicycle_path|set_max_delay|set_min_delay)\s.*-to\s+\[get_pins\s+([^]]+)\]} $line -> command pattern]} continue
  set hierarchical 0
  foreach pin [get_pins {*}$pattern] {
    set name [get_full_name $pin]
    if {[string range $name 0 [string last / $name]-1] in $partitions} {
      incr hierarchical
    }
  }
  if {$hierarchical == 0} continue
  regsub {\-to(\s+\[get_pins\s+[^]]+\])} $line {-through\1} through_line
  uplevel #0 $through_line
  note "set through the partition pins: [string trim $through_line]"
}
set_propagated_clock [all_clocks]
