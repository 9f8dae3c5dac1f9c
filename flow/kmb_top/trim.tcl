# Top level: take out the hold buffers on egress_tready's buffer tree that
# the fast corner no longer needs, on the repaired routed design.
#
# egress_tready has 291 ps to reach the output registers' enables at SS,
# and it carries hold buffers that the fast-corner repair put on its tree:
# the output registers are clocked later than the mean arrival at FF and
# earlier at SS, so the same port needs delay at one corner and speed at
# the other. Repairs that came after at SS resized the logic behind the
# buffers, and some now only cost setup. A buffer is taken out where the
# hold slack through it and through the buffers before and behind it, all
# measured before any change, stays above the ECO's hold margin once its
# delay is taken off.

source flow/common/setup.tcl
source flow/common/report_placed.tcl

read_corner_libraries fast
read_db $build_dir/$::env(TRIM_FROM).odb
layout_settings
set_routing_layers -signal M2-M7 -clock M4-M7
clock_wire_settings
remove_fillers

# Extract the wires first, as the ECO does, so that the port budgets count
# from the extracted mean arrival
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build_dir/$::env(TRIM_TO).spef
read_spef $build_dir/$::env(TRIM_TO).spef
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set hold_margin 6.0

# Worst hold slack, in ps, through some pins
proc hold_slack_through {pins} {
  set worst 1e9
  foreach pin $pins {
    set slack [get_property [get_pins $pin] slack_min]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Names of the input pins on a net, as the timer writes them
proc load_pin_names {net} {
  set names {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $names
}

# Delay of a cell on the worst hold path through its output, in ps
proc hold_path_delay {name} {
  with_output_to_variable text { report_checks -path_delay min -through [get_pins $name/Y] -format full -digits 3 }
  foreach line [split $text \n] {
    if {[string first " $name/Y " $line] >= 0 && [scan $line %f delay] == 1} {
      return $delay
    }
  }
  error "no hold path through $name/Y"
}

# The buffers of the port's tree, found from the port through buffers
# alone, each with the buffer that drives it
set port [$block findBTerm egress_tready]
if {$port eq "NULL"} {
  error "no port egress_tready"
}
set parent [dict create]
set order {}
set nets [list [list [$port getNet] ""]]
while {[llength $nets]} {
  set next {}
  foreach entry $nets {
    lassign $entry net driver
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
      dict set parent [$inst getName] $driver
      lappend order [$inst getName]
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend next [list $out [$inst getName]]
      }
    }
  }
  set nets $next
}

# The hold buffers among them, with the worst hold slack through each and
# its delay on that path, measured before anything changes
set holds {}
foreach name $order {
  if {[string match hold* $name]} {
    set out_net [[[$block findInst $name] findITerm Y] getNet]
    dict set slack $name [hold_slack_through [load_pin_names $out_net]]
    dict set delay $name [hold_path_delay $name]
    lappend holds $name
  }
}
puts [format "$level: %d buffers on egress_tready's tree, %d of them hold buffers" [llength $order] [llength $holds]]
if {![llength $holds]} {
  error "no hold buffer on egress_tready's tree: nothing for this stage to judge"
}

# The hold buffers before and behind one, on the tree
proc related {name} {
  global parent holds
  set found [list $name]
  set up [dict get $parent $name]
  while {$up ne ""} {
    lappend found $up
    set up [dict get $parent $up]
  }
  foreach other $holds {
    set up [dict get $parent $other]
    while {$up ne ""} {
      if {$up eq $name} {
        lappend found $other
        break
      }
      set up [dict get $parent $up]
    }
  }
  return [lsearch -all -inline -glob [lsort -unique $found] hold*]
}

# Take out the deepest first. Every path through a buffer also runs
# through the buffers before it on the tree, and every path through those
# behind it runs through it, so taking it out costs each of them at most
# its delay. A buffer goes only where each of them keeps the ECO's hold
# margin after all that has gone.
set spent [dict create]
foreach name $holds {
  dict set spent $name 0.0
}
set removed {}
foreach name [lreverse $holds] {
  set cost [dict get $delay $name]
  set fits 1
  foreach other [related $name] {
    if {[dict get $slack $other] - [dict get $spent $other] - $cost < $hold_margin} {
      set fits 0
    }
  }
  if {!$fits} {
    puts [format "$level: kept %s, hold %.1f ps through it, its delay %.1f ps" $name [dict get $slack $name] $cost]
    continue
  }
  foreach other [related $name] {
    dict set spent $other [expr {[dict get $spent $other] + $cost}]
  }
  lappend removed $name
  puts [format "$level: taking out %s, hold %.1f ps through it, its delay %.1f ps" $name [dict get $slack $name] $cost]
}

global_route -start_incremental
foreach name $removed {
  if {[$block findInst $name] eq "NULL"} {
    error "no instance $name"
  }
  remove_buffers $name
}
puts "$level: [llength $removed] of [llength $holds] hold buffers taken out"
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental

# Fill the rows again and route the changes, as the ECO does
set fillers {}
foreach vt {R L SL} {
  foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${size}_ASAP7_75t_$vt
  }
}
unset_dont_use $fillers
filler_placement $fillers
global_connect
check_placement -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -droute_end_iter $::env(ROUTE_ITERATIONS) -output_drc $build_dir/route_drc.rpt -verbose 1

save_step $::env(TRIM_TO)

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build_dir/$::env(TRIM_TO).spef
read_spef $build_dir/$::env(TRIM_TO).spef
puts [format "$level: after trimming at fast, setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
