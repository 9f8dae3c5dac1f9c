# Join partition floorplan

source flow/common/setup.tcl
source flow/common/scan.tcl

# Read the synthesized netlist
read_abstracts
read_libraries
read_verilog $build_dir/synth.v
link_design kmb_join
read_constraints $::env(SDC_FILE)
set block [ord::get_db_block]

# Keep the revision B tie on every replica of the last-lane compare
set tie_readers [keep_tie $block *u_revb_tie*]

# Take the core of the outline fixed at RTL freeze. The starting
# utilization counts standard cells against the core less the SRAM
# footprints.
lassign $::env(CORE_SIZE) core_width core_height
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]]
set macro_area 0.0
foreach macro $macros {
  set master [$macro getMaster]
  set macro_area [expr {$macro_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set cell_area [standard_cell_area]
set site_width 0.054
set row_height 0.27
puts [format "$level: cells %.1f um2, SRAMs %.1f um2, core %.3f x %.3f um" $cell_area $macro_area $core_width $core_height]

# Leave 20 sites and 8 rows between die and core for the pins
set margin_x [expr {20 * $site_width}]
set margin_y [expr {8 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $::env(TRACKS)
layout_settings

# Split the SRAMs by the module that holds them
set list_macros [lmap macro $macros { expr {[string match *list* [$macro getName]] ? $macro : [continue]} }]
set fifo_macros [lmap macro $macros { expr {[string match *fifo* [$macro getName]] ? $macro : [continue]} }]
if {[llength $list_macros] != 6 || [llength $fifo_macros] != 2} {
  error "expected six list SRAMs and two FIFO SRAMs, found [llength $list_macros] and [llength $fifo_macros]"
}
set sram_width [ord::dbu_to_microns [[[lindex $macros 0] getMaster] getWidth]]
set sram_height [ord::dbu_to_microns [[[lindex $macros 0] getMaster] getHeight]]

# Place a macro with its origin snapped to the site and to the M4 pitch,
# so that its pins sit on tracks
proc place_sram {inst x y orient} {
  set x [expr {0.054 * round($x / 0.054)}]
  set y [expr {0.048 * floor($y / 0.048 + 1e-6)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# Place the list SRAMs in a row from the west edge along the south edge,
# mirrored so that their pins face east, toward the join logic. Each
# channel between them takes the pins of the SRAM to its west.
set channel $::env(SRAM_CHANNEL)
set x $margin_x
foreach macro $list_macros {
  place_sram $macro $x $margin_y MY
  set x [expr {$x + $sram_width + $channel}]
}
set list_east [ord::dbu_to_microns [[[lindex $list_macros end] getBBox] xMax]]

# Place the FIFO SRAMs in the north-east corner, pins facing west toward
# the compaction logic, next to the pair port on the east edge
set x [expr {$margin_x + $core_width - $sram_width}]
set y [expr {$margin_y + $core_height - $sram_height}]
foreach macro [lreverse $fifo_macros] {
  place_sram $macro $x $y R0
  set x [expr {$x - $sram_width - $channel}]
}
set fifo_west [ord::dbu_to_microns [[[lindex $fifo_macros 0] getBBox] xMin]]
if {$list_east + $channel > $fifo_west} {
  error [format "the SRAMs need %.1f um more width than the core has" [expr {$list_east + $channel - $fifo_west}]]
}

# Keep cells out of a halo round each SRAM
set halo 1.0

# Put broadcast, clock, reset, control, status and scan pins on the west
# edge above the list SRAMs, and the pair port on the east edge below the
# FIFO SRAMs
set west_low [expr {$margin_y + $sram_height + 2 * $halo}]
set west_high [expr {$die_height - $margin_y}]
set east_low $margin_y
set east_high [expr {$die_height - $margin_y - $sram_height - 2 * $halo}]
set west_pins {}
set east_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match pair_* $name] || [string match stat_backlog* $name]} {
    lappend east_pins $name
  } else {
    lappend west_pins $name
  }
}
set_io_pin_constraint -pin_names $west_pins -region left:$west_low-$west_high
set_io_pin_constraint -pin_names $east_pins -region right:$east_low-$east_high
place_pins -hor_layers {M4 M6} -ver_layers {M5} -exclude top:* -exclude bottom:* -min_distance 0.096
puts "$level: [llength $west_pins] pins west, [llength $east_pins] pins east"

# Place well taps, cutting the rows round the SRAMs by the halo
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

# Replace every flop by a scan flop
scan_replace_flops $block [get_scan_enable $block] {}

# Report the floorplan
set free_area [expr {$core_width * $core_height - $macro_area}]
set report [open $build_dir/floorplan.txt w]
puts $report [format "die_um %.3f %.3f" $die_width $die_height]
puts $report [format "core_um %.3f %.3f" $core_width $core_height]
puts $report [format "synthesized_cell_area_um2 %.1f" $cell_area]
puts $report [format "scan_cell_area_um2 %.1f" [standard_cell_area]]
puts $report [format "sram_area_um2 %.1f" $macro_area]
puts $report [format "utilization_synthesized %.3f" [expr {$cell_area / $free_area}]]
puts $report [format "utilization_with_scan %.3f" [expr {[standard_cell_area] / $free_area}]]
puts $report "revb_tie_readers $tie_readers"
close $report

save_step 1_floorplan
