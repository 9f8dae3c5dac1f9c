# Constraint inventory

namespace eval handoff {
  # Options that take a value; every other option is a flag
  variable value_options {
    -name -period -waveform -clock -reference_pin -from -to -through
    -rise_from -rise_to -fall_from -fall_to -rise_through -fall_through
    -lib_cell -pin -library -from_pin -input_transition_rise -input_transition_fall
    -group -divide_by -multiply_by -master_clock -edges -edge_shift -duty_cycle
  }

  # Options whose value names objects
  variable object_options {
    -clock -reference_pin -from -to -through -rise_from -rise_to -fall_from -fall_to
    -rise_through -fall_through -group -master_clock
  }

  # Commands whose first plain argument is a value
  variable valued {
    set_input_delay set_output_delay set_load set_case_analysis set_clock_uncertainty
    set_timing_derate set_max_delay set_min_delay set_multicycle_path set_clock_latency
    set_clock_transition set_input_transition set_max_transition set_max_capacitance
    set_max_fanout set_fanout_load set_resistance set_logic_zero set_logic_one
  }

  # Exceptions stay whole instead of one line an object
  variable grouped {
    set_false_path set_max_delay set_min_delay set_multicycle_path set_clock_groups set_disable_timing
  }

  # Commands that need a written reason
  variable reasoned [concat $grouped set_case_analysis set_logic_zero set_logic_one]

  # Every constraint command taken, and those that carry no constraint
  variable commands [lsort -unique [concat $valued $grouped {
    create_clock create_generated_clock set_propagated_clock set_driving_cell
    set_clock_sense set_sense set_ideal_network set_dont_touch_network set_max_time_borrow
  }]]
  variable neutral {current_design set_units}
}

# Format a number as the inventory holds it, or leave a word as it is
proc handoff::number {word} {
  if {[string is double -strict $word]} {
    return [format %.4f $word]
  }
  return $word
}

# Names of the objects in a list, or in a list of lists
proc handoff::names {value namer} {
  set found {}
  foreach item $value {
    foreach element $item {
      lappend found [{*}$namer $element]
    }
  }
  return $found
}

# One inventory line for every object that a command constrains, or one
# line for an exception, so that two files can be compared line by line.
# Defaults that the timer writes out (-add_delay, zero input transitions,
# the pin load) are made explicit or dropped on both sides. The library of
# a driving cell is dropped, because the hand-off binds it at each corner.
proc handoff::entries {command words namer} {
  variable value_options
  variable object_options
  variable valued
  variable grouped
  set flags {}
  set options {}
  set plain {}
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    if {[string match -* $word] && ![string is double -strict $word]} {
      if {$word in $value_options} {
        incr index
        if {$index >= [llength $words]} {
          error "$command: option $word has no value"
        }
        set value [lindex $words $index]
        if {$word in $object_options} {
          set value [join [lsort -unique [names $value $namer]] ,]
        } else {
          set value [join [lmap item $value { number $item }] ,]
        }
        lappend options "$word=$value"
      } else {
        lappend flags $word
      }
    } else {
      lappend plain $word
    }
  }

  # Make the defaults explicit or drop them
  set flags [lsearch -all -inline -not -exact $flags -add_delay]
  if {$command eq "set_load" && "-pin_load" ni $flags && "-wire_load" ni $flags} {
    lappend flags -pin_load
  }
  set options [lsearch -all -inline -not -regexp $options {^-input_transition_(rise|fall)=0\.0000$}]
  set options [lsearch -all -inline -not -glob $options -library=*]

  # Split the value from the objects
  set value ""
  if {$command in $valued} {
    if {![llength $plain]} {
      error "$command: no value"
    }
    set value [number [lindex $plain 0]]
    set plain [lrange $plain 1 end]
  }
  set objects [names $plain $namer]
  set head [concat [list $command] [lsort $flags] [lsort $options]]
  if {$value ne ""} {
    lappend head $value
  }
  set head [join $head]
  if {$command in $grouped} {
    return [list "$head objects=[join [lsort -unique $objects] ,]"]
  }
  if {![llength $objects]} {
    return [list "$head object="]
  }
  return [lmap object [lsort -unique $objects] { string cat "$head object=" $object }]
}

# Category of an inventory line, for the summary
proc handoff::category {entry} {
  set command [lindex [split $entry] 0]
  switch -- $command {
    create_clock - create_generated_clock { return clocks }
    set_clock_uncertainty { return uncertainty }
    set_timing_derate { return derates }
    set_case_analysis - set_logic_zero - set_logic_one { return case_analysis }
    set_input_delay - set_output_delay {
      set kind [string map {set_ "" _delay ""} $command]_delays
      return [expr {[string match *-reference_pin=* $entry] ? "${kind}_with_reference_pin" : "${kind}_plain"}]
    }
    set_load { return loads }
    set_driving_cell { return driving_cells }
    set_propagated_clock { return propagated_clocks }
    default {
      if {$command in $::handoff::grouped} {
        return exceptions
      }
      return other
    }
  }
}
