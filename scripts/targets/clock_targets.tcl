# Clock insertion, skew and port registers of one level

source scripts/targets/level_session.tcl
set corner_name [dict get {slow SS fast FF} $corner]
set tolerance 0.05

# Ports whose registers count from the level's mean arrival. The scan
# ports are left out, since in functional mode they reach only the chain
# heads. The partition's reset is a timed input with its own budget, so
# the registers that it resets count too.
set port_lists {
  kmb_top {
    inputs {ingest_t* egress_tready ahb_h* fabric_rst_n}
    outputs {ingest_tready egress_tvalid egress_tdata[*] egress_tkeep[*] egress_tlast ahb_hreadyout ahb_hresp ahb_hrdata[*] irq}
    clocks {core_clk fabric_clk}
    partition_clocks {core_clk}
  }
  kmb_join {
    inputs {bcast_* pair_ready part_index* core_rst_n}
    outputs {pair_valid pair_data[*] stat_*}
    clocks {core_clk}
    partition_clocks {}
  }
}
if {![dict exists $port_lists $top_module]} {
  error "no port list for $top_module"
}
set ports [dict get $port_lists $top_module]

# Clock pins of the registers that the ports reach or are reached from
set inputs [get_ports [dict get $ports inputs]]
set outputs [get_ports [dict get $ports outputs]]
if {[llength $inputs] == 0 || [llength $outputs] == 0} {
  error "no ports match the lists of $top_module"
}
set port_pins [dict create]
foreach inst [concat [registers_from $inputs] [registers_to $outputs]] {
  set name [get_full_name $inst]
  if {$name eq "" || [get_property $inst is_macro] || [in_partition $name] ne ""} continue
  foreach clock_pin [get_pins -of_objects $inst -filter "is_register_clock == 1"] {
    dict set port_pins [get_full_name $clock_pin] 1
  }
}
note "[dict size $port_pins] port registers from [llength $inputs] inputs and [llength $outputs] outputs"

# Arrival at every rising-edge register of a clock, this level's and each
# partition's apart, in ps
proc arrivals {clock} {
  set by_scene [register_sinks $clock]
  if {[dict size $by_scene] != 1} {
    error "expected the arrivals of one corner for $clock, found [dict size $by_scene]"
  }
  set ::scene [lindex $by_scene 0]
  set groups [dict create]
  dict for {pin time} [lindex $by_scene 1] {
    set owner [in_partition [get_full_name $pin]]
    dict set groups [expr {$owner eq "" ? "own" : $owner}] [get_full_name $pin] $time
  }
  return $groups
}

# Clock arrival at the first cell pins inside a partition's clock port,
# midway between early and late, in ps
proc port_arrival {instance clock} {
  set times {}
  foreach pin [get_pins -quiet -of_objects [get_nets $instance/$clock] -filter "direction == input"] {
    with_output_to_variable text { report_arrival -scene $::scene -digits 6 $pin }
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text $at+[string length $head] end] %f:%f early late] == 2} {
      lappend times [expr {($early + $late) / 2}]
    }
  }
  if {[llength $times] == 0} {
    error "no arrival of $clock inside $instance"
  }
  return [tcl::mathfunc::min {*}$times]
}

proc spread {times} {
  set values [dict values $times]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

parasitics_item $corner_name

# Each clock of this level: insertion, skew and the port registers
foreach clock [dict get $ports clocks] {
  set period [get_property [get_clocks $clock] period]
  set limit [expr {$tolerance * $period}]
  set groups [arrivals $clock]
  if {![dict exists $groups own]} {
    error "$clock reaches no register of $top_module"
  }
  set own [dict get $groups own]
  lassign [spread $own] mean low high
  note [format "%s %s at %s: %d registers, insertion min %.1f mean %.1f max %.1f ps, skew %.1f ps" \
    $top_module $clock $corner_name [dict size $own] $low $mean $high [expr {$high - $low}]]
  set worst 0.0
  set worst_pin none
  set count 0
  dict for {pin time} $own {
    if {![dict exists $port_pins $pin]} continue
    incr count
    if {abs($time - $mean) > $worst} {
      set worst [expr {abs($time - $mean)}]
      set worst_pin $pin
    }
  }
  item "$clock port registers $corner_name" [format "%d registers, farthest %.1f ps from the mean (%s)" $count $worst $worst_pin] \
    [format "%.1f ps" $limit] [expr {$count > 0 && $worst <= $limit}]

  # Each partition's registers as the top's clock reaches them
  if {$clock ni [dict get $ports partition_clocks]} continue
  foreach instance $partitions {
    if {![dict exists $groups $instance]} {
      error "$clock reaches no register of $instance"
    }
    lassign [spread [dict get $groups $instance]] inner_mean inner_low inner_high
    set pin_time [port_arrival $instance $clock]
    note [format "%s %s at %s: %d registers, insertion from the top's port min %.1f mean %.1f max %.1f ps, skew %.1f ps, mean %+.1f ps from the top's" \
      $instance $clock $corner_name [dict size [dict get $groups $instance]] $inner_low $inner_mean $inner_high \
      [expr {$inner_high - $inner_low}] [expr {$inner_mean - $mean}]]
    note [format "%s %s at %s: %.1f ps at the partition's clock pin, %.1f ps mean insertion within the partition" \
      $instance $clock $corner_name $pin_time [expr {$inner_mean - $pin_time}]]
  }
}
finish
