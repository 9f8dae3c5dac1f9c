# Top level: take out the hold buffers in egress_tready's fanout and in
# the egress outputs' fanin that the fast corner no longer needs, on the
# repaired routed design.
#
# egress_tready has 291 ps to reach the output registers' enables at SS,
# and it carries hold buffers that the fast-corner repair put on its paths:
# the output registers are clocked later than the mean arrival at FF and
# earlier at SS, so the same port needs delay at one corner and speed at
# the other. Repairs that came after at SS resized the logic behind the
# buffers, and some now only cost setup. A buffer is taken out where the
# hold slack of each endpoint behind it, measured before any change, stays
# above the ECO's hold margin once its delay and those of the buffers
# already taken out before that endpoint are taken off.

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

# The hold buffers in the port's fanout, up to the registers, and in the
# fanin of the egress outputs, back to the registers, with the worst hold
# slack through each and its delay on that path, measured before anything
# changes. The output side's buffers were put there while the egress
# column's clock leaves were early, before the port registers were brought
# to the mean arrival, and they cost the outputs' setup.
set holds {}
foreach cell [concat [get_fanout -from [get_ports egress_tready] -flat -only_cells] \
  [get_fanin -to [get_ports {egress_tvalid egress_tdata[*] egress_tkeep[*] egress_tlast}] -flat -only_cells]] {
  set name [get_full_name $cell]
  if {[string match hold* $name] && $name ni $holds} {
    lappend holds $name
  }
}
if {![llength $holds]} {
  error "no hold buffer in egress_tready's fanout or the egress outputs' fanin: nothing for this stage to judge"
}
set below [dict create]
set ends [dict create]
set end_slack [dict create]
foreach name $holds {
  set out_net [[[$block findInst $name] findITerm Y] getNet]
  dict set slack $name [hold_slack_through [load_pin_names $out_net]]
  dict set delay $name [hold_path_delay $name]
  set reached {}
  foreach cell [get_fanout -from [get_pins $name/Y] -flat -only_cells] {
    set other [get_full_name $cell]
    if {$other ne $name && [lsearch -exact $holds $other] >= 0} {
      lappend reached $other
    }
  }
  dict set below $name $reached
  set pins {}
  foreach pin [get_fanout -from [get_pins $name/Y] -flat -endpoints_only] {
    set end [get_full_name $pin]
    set end_hold [get_property $pin slack_min]
    if {$end_hold eq "" || $end_hold > 1e6} continue
    dict set end_slack $end $end_hold
    lappend pins $end
  }
  if {![llength $pins]} {
    error "no timed endpoint behind $name"
  }
  dict set ends $name $pins
}
puts [format "$level: %d hold buffers at the egress ports, before %d endpoints" \
  [llength $holds] [dict size $end_slack]]

# Take out the deepest first: those with the fewest hold buffers behind
# them. Taking one out makes each endpoint behind it earlier by at most
# its delay, so each endpoint is charged the delays of all the buffers
# taken out before it, and a buffer goes only where every endpoint behind
# it keeps the ECO's hold margin after all that has gone.
set spent [dict create]
dict for {end value} $end_slack {
  dict set spent $end 0.0
}
set removed {}
set deepest_first [lsort -command {apply {{x y} {
  global below
  expr {[llength [dict get $below $x]] - [llength [dict get $below $y]]}
}}} $holds]
foreach name $deepest_first {
  set cost [dict get $delay $name]
  set worst 1e9
  foreach end [dict get $ends $name] {
    set worst [expr {min($worst, [dict get $end_slack $end] - [dict get $spent $end])}]
  }
  if {$worst - $cost < $hold_margin} {
    puts [format "$level: kept %s, hold %.1f ps behind it, its delay %.1f ps" $name $worst $cost]
    continue
  }
  foreach end [dict get $ends $name] {
    dict set spent $end [expr {[dict get $spent $end] + $cost}]
  }
  lappend removed $name
  puts [format "$level: taking out %s, hold %.1f ps behind it, its delay %.1f ps" $name $worst $cost]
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
