# Top level: mend the last hold misses at FF by a buffer at the data pin
# of each endpoint that misses, where setup at SS has room for it, on the
# routed design.
#
# egress_tready's paths into the output registers meet setup at SS and
# hold at FF only in a narrow window, since both count from the mean clock
# arrival with 5% OCV on either side. The repairs see one corner at a time,
# and the last setup repair at SS left a few of these paths just inside
# their hold window at FF (-0.7 ps into the output registers and -0.2 ps
# into chunk_done in one layout), while the same endpoints had 40 to 62 ps
# of setup at SS. A change at the data pin delays only that endpoint.
#
# Run in two steps. HOLD_PINS_STEP = setup writes each register data
# pin's setup slack at SS. HOLD_PINS_STEP = insert reads it and finds the
# endpoints whose hold slack at FF is under HOLD_PINS_TARGET ps. Each is
# given delay, by a slower threshold voltage of its driver or a buffer,
# only as far as its setup at SS is estimated to keep HOLD_PINS_SETUP ps;
# an endpoint that still misses hold stops the stage.

source flow/common/setup.tcl

set step $::env(HOLD_PINS_STEP)
set corner [expr {$step eq "setup" ? "slow" : "fast"}]
read_corner_libraries $corner
read_db $build_dir/$::env(HOLD_PINS_FROM).odb
layout_settings
set_routing_layers -signal M2-M7 -clock M4-M7
clock_wire_settings
set block [ord::get_db_block]

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build_dir/$::env(HOLD_PINS_TO)_$corner.spef
read_spef $build_dir/$::env(HOLD_PINS_TO)_$corner.spef
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set slack_file $build_dir/$::env(HOLD_PINS_TO)_setup.txt
if {$step eq "setup"} {
  set file [open $slack_file w]
  foreach pin [all_registers -data_pins] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < 1e6} {
      puts $file [format "%s %.2f" [get_full_name $pin] $slack]
    }
  }
  close $file
  exit 0
}

set setup [dict create]
set file [open $slack_file]
foreach line [split [read $file] \n] {
  if {[llength $line] == 2} {
    dict set setup {*}$line
  }
}
close $file
if {![dict size $setup]} {
  error "no setup slack in $slack_file"
}

# Endpoints that miss the target at FF, the worst first
set target $::env(HOLD_PINS_TARGET)
set keep $::env(HOLD_PINS_SETUP)
set misses {}
foreach pin [all_registers -data_pins] {
  set slack [get_property $pin slack_min]
  if {$slack ne "" && $slack < $target} {
    lappend misses [list [get_full_name $pin] $slack $pin]
  }
}
set report [open $build_dir/hold_pins.txt w]
puts $report [format "%d register data pins under %.1f ps of hold at FF" [llength $misses] $target]

# The slower threshold voltage of a cell, or nothing from the slowest
proc slower_master {name} {
  foreach {from to} {_SL _L _L _R} {
    if {[string match *_ASAP7_75t$from $name]} {
      return [string range $name 0 end-[string length $from]]$to
    }
  }
  return ""
}

# First, where the pin's driver drives it alone, a slower threshold
# voltage for the driver: the same footprint, so no wire changes. Its
# cost at SS is taken as twice its gain at FF, as the two corners' delays
# of these cells stand. Then, where that is not enough and setup at SS has
# room for it, a BUFx2 ahead of the pin, whose delay at SS is taken as
# 35 ps.
set buffered {}
foreach miss [lsort -real -index 1 $misses] {
  lassign $miss name slack pin
  if {![dict exists $setup $name]} {
    error "no setup slack at SS for $name"
  }
  set room [dict get $setup $name]
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  set driver ""
  set loads 0
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver [$other getInst]
    } else {
      incr loads
    }
  }
  set now $slack
  set steps {}
  while {$driver ne "" && $loads == 1 && $now < $target} {
    set master [[$driver getMaster] getName]
    set slower [slower_master $master]
    if {$slower eq ""} break
    $driver swapMaster [[ord::get_db] findMaster $slower]
    set after [get_property $pin slack_min]
    if {$room - 2 * ($after - $slack) < $keep} {
      $driver swapMaster [[ord::get_db] findMaster $master]
      break
    }
    set now $after
    lappend steps "[$driver getName] to $slower"
  }
  if {$now < $target} {
    if {$room - 2 * ($now - $slack) - 35 < $keep} {
      if {$now < 0} {
        error [format "$level: %s misses hold by %.1f ps at FF with %.1f ps of setup at SS" $name $now $room]
      }
      puts $report [format "%s: hold %.1f ps at FF, setup %.1f ps at SS, left at %.1f ps (%s)" $name $slack $room $now \
        [expr {[llength $steps] ? [join $steps {, }] : "no change"}]]
      continue
    }
    lappend buffered [list $pin $net]
    lappend steps "BUFx2 ahead of it"
  }
  puts $report [format "%s: hold %.1f ps at FF, setup %.1f ps at SS: %s" $name $slack $room [join $steps {, }]]
}

if {[llength $buffered]} {
  remove_fillers
  global_route -start_incremental
  set index 0
  foreach item $buffered {
    lassign $item pin net
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $pin] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name hold_pin_$index -net_name hold_pin_$index
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr index
  }
  detailed_placement
  global_connect
  global_route -end_incremental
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
}
close $report
puts [read [set file [open $build_dir/hold_pins.txt]]]
close $file
save_step $::env(HOLD_PINS_TO)
