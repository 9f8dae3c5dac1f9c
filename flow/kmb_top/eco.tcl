# Top level timing repair on the routed design, at one corner and mode

source flow/common/setup.tcl
source flow/common/report_placed.tcl
set corner $::env(ECO_CORNER)

# Read the routed design with this corner's cells alone, as sign-off
# times it. A repair with both corners in one session ended at +8.7 ps of
# setup, which the routed report, one corner a session, read as -12.6 ps
# at SS.
read_corner_libraries $corner
read_db $build_dir/$::env(ECO_FROM).odb
layout_settings
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7
clock_wire_settings

# Free the rows for repair cells
remove_fillers

# Mark dont_touch every net from the named input ports through logic up
# to the first register, macro or partition pin, and return the nets
proc keep_fanout {block patterns} {
  set nets {}
  foreach pattern $patterns {
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]] && [$bterm getNet] ne "NULL"} {
        lappend nets [$bterm getNet]
      }
    }
  }
  if {![llength $nets]} {
    error "keep_fanout: no port matches $patterns"
  }
  set seen [dict create]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || [regexp {^(S?DFF|SDF|ICG|DHL|DLL)} [$master getName]]} continue
      foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      }
    }
  }
  set kept [dict keys $seen]
  foreach net $kept {
    $net setDoNotTouch 1
  }
  return $kept
}

# Extract the wires before the constraints are read, so that the port
# budgets count from the extracted mean arrival. The timer takes the
# extracted wires from the SPEF alone.
proc read_extracted {} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::build_dir/$::env(ECO_TO).spef
  read_spef $::build_dir/$::env(ECO_TO).spef
}
read_extracted
set ::clock_tree_built 1
set mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "func"}]
if {$mode eq "shift"} {
  read_constraints $::env(SHIFT_SDC_FILE)
} else {
  read_constraints $::env(SDC_FILE)
}
set_propagated_clock [all_clocks]

# Repair the misses that the extracted wires show and route the changed
# nets again. Setup keeps 10 ps in hand: sign-off's own extraction read
# egress_tready into the output registers 3.3 ps worse than this one
# (+2.1 ps here, -1.2 ps there) with a margin of 5.
# In the shift mode only hold is repaired, since its setup slack is large.
puts [format "$level: before repair at $corner in $mode, setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
global_route -start_incremental
if {$mode eq "shift"} {
  # The functional inputs have the same hold constraint in both modes, a
  # minimum delay of zero against the same mean arrival, so the functional
  # repairs own their paths. Here, with no functional setup in view, the
  # repair padded egress_tready's port net and left the functional setup
  # into the output registers 109.8 ps short. Their fanout is kept out of
  # this repair.
  set kept [keep_fanout $block {ingest_tvalid ingest_tdata[*] ingest_tkeep[*] ingest_tlast egress_tready
    ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready fabric_rst_n}]
  puts "$level: [llength $kept] nets behind the functional inputs kept out of the repair"
  repair_timing -hold -hold_margin 6
  foreach net $kept {
    $net setDoNotTouch 0
  }
} elseif {[info exists ::env(ECO_SETUP_ONLY)]} {
  # Setup alone, last, keeping every buffer, so that the hold buffers
  # that the fast corner asked for stay
  repair_timing -setup -setup_margin 10 -skip_buffer_removal
} else {
  repair_timing -setup_margin 10 -hold_margin 6
}
detailed_placement
global_connect
global_route -end_incremental

# Take up the wires of the nets that the last route left with a marker,
# so that the router finds them another way to their pins
set marked {}
set file [open $build_dir/route_drc.rpt]
foreach line [split [read $file] \n] {
  foreach source [regexp -all -inline {net:\S+} $line] {
    lappend marked [string range $source 4 end]
  }
}
close $file
foreach name [lsort -unique $marked] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    puts "$level: wires of $name taken up"
  }
}

# Fill the rows again and route the changes and what the fill displaced.
# Wide decoupling cells take most of the empty strips and columns, which
# the smallest fillers alone filled with 2.4 million cells.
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

save_step $::env(ECO_TO)

# Report the repaired timing on freshly extracted wires, once the database
# is saved, since extraction drops the router's patches
read_extracted
puts [format "$level: after repair at $corner in $mode, setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
