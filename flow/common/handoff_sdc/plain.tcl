# Plain hand-off constraints from the timer's own

source [file join [file dirname [info script]] inventory.tcl]

set usage "usage: tclsh flow/common/handoff_sdc/plain.tcl --raw SDC --source INVENTORY --reasons REASONS --from SDC --title TEXT --out SDC --summary TEXT"
if {[llength $argv] % 2} {
  puts stderr $usage
  exit 2
}
set settings [dict create]
foreach {key value} $argv {
  dict set settings [string trimleft $key -] $value
}
foreach key {raw source reasons from title out summary} {
  if {![dict exists $settings $key]} {
    puts stderr $usage
    exit 2
  }
  set $key [dict get $settings $key]
}

proc fail {message} {
  puts "handoff sdc: FAIL: $message"
  exit 1
}

proc read_lines {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  set file [open $path]
  set lines [split [read -nonewline $file] \n]
  close $file
  return $lines
}

# Objects named in the file become tokens, so that names with brackets
# survive the flattening of nested lists
set objects [dict create]
proc object_token {name} {
  global objects
  set token obj[dict size $objects]
  dict set objects $token $name
  return $token
}
proc object_name {word} {
  global objects
  if {[dict exists $objects $word]} {
    return [dict get $objects $word]
  }
  return $word
}
proc query {command args} {
  foreach word $args {
    if {[string match -* $word]} {
      error "$command $word: a plain file names objects exactly"
    }
  }
  set tokens {}
  foreach pattern $args {
    foreach name $pattern {
      lappend tokens [object_token $name]
    }
  }
  return $tokens
}
proc ignore {args} {
  return ""
}
proc record {command args} {
  lappend ::recorded {*}[::handoff::entries $command $args object_name]
  return ""
}

# An interpreter that knows the constraint commands, the object queries and
# list alone, with no variables, so that a file that sources a helper,
# reads the environment or branches fails to load
proc plain_interp {} {
  set child [interp create]
  $child eval {
    foreach name [info globals] {
      unset -nocomplain ::$name
    }
  }
  foreach command [$child eval {info commands}] {
    if {$command ne "list"} {
      $child hide $command
    }
  }
  foreach command $::handoff::commands {
    $child alias $command record $command
  }
  foreach command $::handoff::neutral {
    $child alias $command ignore
  }
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    $child alias $command query $command
  }
  return $child
}

# Split a file into whole commands, each with its first line number
proc commands_of {lines} {
  set commands {}
  set text ""
  set first 0
  set number 0
  foreach line $lines {
    incr number
    if {$text eq ""} {
      set first $number
      set text $line
    } else {
      append text \n $line
    }
    # A continued line needs no test, which keeps long lists linear
    if {[string match {*\\} $line]} {
      continue
    }
    if {[info complete $text]} {
      lappend commands $first $text
      set text ""
    }
  }
  if {$text ne ""} {
    fail "unfinished command from line $first"
  }
  return $commands
}

# Reasons of the source's exceptions
set reason_of [dict create]
foreach line [read_lines $reasons] {
  if {[string trim $line] eq ""} continue
  lassign $line entry file number comment
  dict set reason_of $entry [list $file $number $comment]
}

# Write the plain file: a title, the units, then the timer's commands less
# its own heading, each exception under its reason. The library that the
# timer names for the driving cells is dropped, as the level's own file
# names none, and identical lines that the timer repeats are written once.
set child [plain_interp]
set plain [list "# $title" "#" \
  "# Written by the timer from $from" \
  "# with the mode resolved as sign-off runs it and nothing left to a helper" \
  "# or the environment. Port delays count from the register nearest the" \
  "# mean clock arrival at this file's corner, named by -reference_pin." \
  "# Read the parasitics after this file. Times are in ps, capacitance in fF." \
  "" "set_units -time ps -capacitance fF"]
set written {}
set heading 1
set unexplained 0
set last_comment {}
foreach {number text} [commands_of [read_lines $raw]] {
  set trimmed [string trim $text]
  if {$heading && ([string match #* $trimmed] || $trimmed eq "")} {
    continue
  }
  set heading 0
  if {[string match set_driving_cell* $trimmed]} {
    regsub { -library [^ ]+ } $text { } text
  }
  if {[dict exists $written $text]} {
    continue
  }
  if {![string match #* $trimmed] && $trimmed ne ""} {
    dict set written $text 1
  }

  # Put the reason above an exception, or point to the one just above
  set command [lindex [regexp -inline {^\s*(\S+)} $text] 1]
  set reason {}
  if {$command in $::handoff::reasoned} {
    set ::recorded {}
    if {[catch {$child eval $text} message]} {
      fail "line $number of $raw: $message"
    }
    foreach entry $::recorded {
      if {[dict exists $reason_of $entry]} {
        set reason [dict get $reason_of $entry]
        break
      }
    }
    if {![llength $reason]} {
      puts "handoff sdc: no written reason for line $number: [string range $trimmed 0 120]"
      incr unexplained
    }
  }
  if {[llength $reason]} {
    lassign $reason file source_line comment
    if {$comment eq $last_comment} {
      lappend plain "# $file, line $source_line, for the reason above"
    } else {
      lappend plain "# $file, line $source_line:"
      foreach comment_line $comment {
        lappend plain "# $comment_line"
      }
    }
  }
  set last_comment [lindex $reason 2]
  lappend plain $text
}
interp delete $child
set file [open $out w]
puts $file [join $plain \n]
close $file

# Load the written file as an integrator's timer would, with no helper,
# variable or branch, and take its inventory
set ::recorded {}
set child [plain_interp]
if {[catch {interp invokehidden $child source $out} message]} {
  fail "$out does not load as plain constraints: $message"
}
interp delete $child
set plain_entries [lsort -unique $::recorded]
set source_entries [lsort -unique [lsearch -all -inline -not -exact [read_lines $source] ""]]

# Compare the two inventories
set lost {}
set added {}
foreach entry $source_entries {
  if {[lsearch -sorted -exact $plain_entries $entry] < 0} {
    lappend lost $entry
  }
}
foreach entry $plain_entries {
  if {[lsearch -sorted -exact $source_entries $entry] < 0} {
    lappend added $entry
  }
}

# Summarize what the file holds
set counts [dict create]
set references [dict create]
foreach entry $plain_entries {
  dict incr counts [::handoff::category $entry]
  if {[regexp {\-clock=(\S+)} $entry -> clock] && [regexp {\-reference_pin=(\S+)} $entry -> pin]} {
    dict set references "$clock $pin" 1
  }
}
set summary_lines [list "file $out" "from $from"]
foreach category [lsort [dict keys $counts]] {
  lappend summary_lines "$category [dict get $counts $category]"
}
foreach reference [lsort [dict keys $references]] {
  lappend summary_lines "reference_pin $reference"
}
lappend summary_lines "constraints [llength $plain_entries]" "source_constraints [llength $source_entries]" \
  "lost [llength $lost]" "added [llength $added]" "exceptions_without_reason $unexplained"
set file [open $summary w]
puts $file [join $summary_lines \n]
close $file
foreach line $summary_lines {
  puts "handoff sdc: $line"
}
foreach {label entries} [list lost $lost added $added] {
  foreach entry [lrange $entries 0 9] {
    puts "handoff sdc: $label: [string range $entry 0 200]"
  }
}

if {[llength $lost] || [llength $added]} {
  fail "[llength $lost] constraints of the source are not in $out and [llength $added] are new"
}
if {$unexplained} {
  fail "$unexplained exceptions have no written reason"
}
if {![llength $source_entries]} {
  fail "the source inventory $source is empty"
}
puts "handoff sdc: PASS: $out holds all [llength $source_entries] constraints of $from"
