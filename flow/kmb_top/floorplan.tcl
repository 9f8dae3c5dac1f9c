# Top level floorplan

source flow/common/setup.tcl
source flow/common/scan.tcl

# Read the synthesized netlist, the partitions by their views
read_abstracts
read_libraries
read_verilog $build_dir/synth.v
link_design kmb_top
read_constraints $::env(SDC_FILE)
set block [ord::get_db_block]

# Find the partitions and the run SRAMs, in name order
proc instances_of {block master_name} {
  set found [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq $master_name ? $inst : [continue]} }]
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}
set partitions [instances_of $block kmb_join]
set srams [instances_of $block fakeram_256x128]
if {[llength $partitions] != 4 || [llength $srams] != 6} {
  error "expected four partitions and six SRAMs, found [llength $partitions] and [llength $srams]"
}
proc size_um {inst} {
  set master [$inst getMaster]
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}
lassign [size_um [lindex $partitions 0]] part_width part_height
lassign [size_um [lindex $srams 0]] sram_width sram_height

# Stack the partitions at a pitch on the common grid of the M4 and M6
# tracks (0.192 um), so that their pins stay on the top's tracks. The
# channels come out at the set width or up to one grid step wider.
set site_width 0.054
set row_height 0.27
set track_grid 0.192
set margin_x [expr {20 * $site_width}]
set margin_y [expr {8 * $row_height}]
set stack_pitch [expr {$track_grid * ceil(($part_height + $::env(CHANNEL)) / $track_grid - 1e-9)}]
set channel [expr {$stack_pitch - $part_height}]
if {$channel > 10.0} {
  error [format "channel of %.3f um is over 10 um" $channel]
}
set end_strip $::env(END_STRIP)
set stack_low [expr {$track_grid * ceil(($margin_y + $end_strip) / $track_grid - 1e-9)}]
set stack_high [expr {$stack_low + 3 * $stack_pitch + $part_height}]

# Size the die from the stack and a strip of wires above and below it:
# twice as tall as wide. Each micron of strip widens the columns by one.
set core_height [expr {$row_height * ceil(($stack_high + $end_strip - $margin_y) / $row_height - 1e-9)}]
set die_height [expr {$core_height + 2 * $margin_y}]
set die_width [expr {$die_height / 2.0}]
set core_width [expr {$site_width * floor(($die_width - 2 * $margin_x) / $site_width + 1e-9)}]
set core_x_high [expr {$margin_x + $core_width}]
set core_y_high [expr {$margin_y + $core_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y $core_x_high $core_y_high]
source $::env(TRACKS)
layout_settings
set_routing_layers -signal M2-M7 -clock M4-M7

# Split the width into the front-end column, the partition column and the
# egress column
set part_x [expr {$site_width * floor(($core_x_high - $::env(EGRESS_WIDTH) - $part_width) / $site_width + 1e-9)}]
set front_width [expr {$part_x - $margin_x}]
set egress_width [expr {$core_x_high - $part_x - $part_width}]
puts [format "$level: die %.3f x %.3f um, front end %.2f um, partitions %.3f x %.3f um, egress %.2f um, channels %.3f um" \
  $die_width $die_height $front_width $part_width $part_height $egress_width $channel]

# Place the partitions in one column, u_join0 to the north, all in the
# same orientation so that each has its broadcast pins on the west
proc place_fixed {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
}
set index 0
foreach partition $partitions {
  place_fixed $partition $part_x [expr {$stack_low + (3 - $index) * $stack_pitch}] R0
  incr index
}

# Stand the run SRAMs in two columns of three, bank A west of bank B,
# both mirrored so that their pins face east toward the merge logic. Bank
# A's pins open into a channel beside bank B, whose wires cross bank B
# above M4. Each column is centred on the core and its rows on the M4
# pitch, so that no SRAM lies more than one and a half SRAM heights from
# the merge logic at the middle. A gap of whole M4 pitches parts the SRAMs
# of a column: abutted, the router left a spacing marker on M4 at each
# lowest read pin, against the obstruction of the SRAM below.
set sram_gap [expr {0.048 * round($::env(SRAM_GAP) / 0.048)}]
set stack_height [expr {3 * $sram_height + 2 * $sram_gap}]
set sram_x [expr {$site_width * round(($margin_x + $::env(WEST_WIDTH)) / $site_width)}]
set sram_top [expr {0.048 * floor(($margin_y + ($core_height + $stack_height) / 2) / 0.048)}]
set bank_pitch [expr {$site_width * round(($sram_width + $::env(SRAM_CHANNEL)) / $site_width)}]
set rows {0 0}
foreach sram $srams {
  set bank [expr {[string match *u_bank_b* [$sram getName]] ? 1 : 0}]
  set row [lindex $rows $bank]
  lset rows $bank [expr {$row + 1}]
  place_fixed $sram [expr {$sram_x + $bank * $bank_pitch}] [expr {$sram_top - ($row + 1) * $sram_height - $row * $sram_gap}] MY
}
if {$rows ne {3 3}} {
  error "expected three SRAMs in each bank, found $rows"
}
set sram_east [expr {$sram_x + $bank_pitch + $sram_width}]
if {$sram_east + $::env(SRAM_CHANNEL) > $part_x} {
  error "no room for the merge logic between the SRAMs and the partitions"
}

set halo 1.0

# Span of a pin group on a placed instance, in um
proc pin_span {inst pattern} {
  set low 1e30
  set high -1e30
  foreach iterm [$inst getITerms] {
    if {![string match $pattern [[$iterm getMTerm] getName]]} continue
    set box [$iterm getBBox]
    set low [expr {min($low, [ord::dbu_to_microns [$box yMin]])}]
    set high [expr {max($high, [ord::dbu_to_microns [$box yMax]])}]
  }
  if {$low > $high} {
    error "no pins $pattern on [$inst getName]"
  }
  list $low $high
}

# Standard-cell area of the instances whose names start with a prefix
proc prefix_area {block prefix} {
  set area 0.0
  set length [string length $prefix]
  foreach inst [$block getInsts] {
    if {[string equal -length $length $prefix [$inst getName]]} {
      set master [$inst getMaster]
      set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
  }
  return $area
}

# Put the instances under some name prefixes into a region, one or more
# boxes in um
proc region_for {block name prefixes boxes} {
  set region [odb::dbRegion_create $block $name]
  foreach box $boxes {
    odb::dbBox_create $region {*}[lmap value $box { ord::microns_to_dbu $value }]
  }
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach prefix $prefixes {
    set length [string length $prefix]
    set found 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] eq "NULL" && [string equal -length $length $prefix [$inst getName]]} {
        $group addInst $inst
        incr found
      }
    }
    if {$found == 0} {
      error "no instances under $prefix"
    }
    incr count $found
  }
  set box [lindex $boxes 0]
  puts [format "$::level: region %s, %d cells, %d boxes, the first %.2f x %.2f um" $name $count [llength $boxes] \
    [expr {[lindex $box 2] - [lindex $box 0]}] [expr {[lindex $box 3] - [lindex $box 1]}]]
}

# Cells that drive a pin alone, back to the first flop or port: the
# gates between a reset copy or a broadcast stage and its partition
proc private_drivers {iterm depth} {
  set cells {}
  set net [$iterm getNet]
  if {$net eq "NULL" || $depth == 0 || [llength [$net getBTerms]]} {
    return $cells
  }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} continue
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[$inst getGroup] ne "NULL" || [string match *DFF* $master] || [string match SDF* $master] || [[$inst getMaster] isBlock]} continue
    if {[llength [$net getITerms]] > 3} continue
    lappend cells $inst
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend cells {*}[private_drivers $input [expr {$depth - 1}]]
      }
    }
  }
  return $cells
}

# Boxes that cover a rectangle less some boxes inside it, in um
proc boxes_less {outer holes} {
  lassign $outer x_low y_low x_high y_high
  set edges [list $x_low $x_high]
  foreach hole $holes {
    lappend edges [expr {max($x_low, min($x_high, [lindex $hole 0]))}] [expr {max($x_low, min($x_high, [lindex $hole 2]))}]
  }
  set edges [lsort -real -unique $edges]
  set boxes {}
  for {set index 0} {$index < [llength $edges] - 1} {incr index} {
    set left [lindex $edges $index]
    set right [lindex $edges $index+1]
    if {$right - $left < 0.2} continue
    set cuts {}
    foreach hole $holes {
      if {[lindex $hole 0] <= $left + 1e-6 && [lindex $hole 2] >= $right - 1e-6} {
        lappend cuts [list [lindex $hole 1] [lindex $hole 3]]
      }
    }
    set bottom $y_low
    foreach cut [lsort -real -index 0 $cuts] {
      if {[lindex $cut 0] - $bottom > 0.2} {
        lappend boxes [list $left $bottom $right [lindex $cut 0]]
      }
      set bottom [expr {max($bottom, [lindex $cut 1])}]
    }
    if {$y_high - $bottom > 0.2} {
      lappend boxes [list $left $bottom $right $y_high]
    }
  }
  return $boxes
}

# Place well taps, cutting the rows round the macros by the halo, and
# the rows of the channels between the partitions, which carry only wires
set row_cut [expr {$channel / 2 + 0.5}]
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $row_cut

# Keep cells off the partition stack, channels included, where the
# spreading would otherwise leave some on top of a partition. The strips
# above and below the stack keep their rows and taps, and carry wires.
odb::dbBlockage_create $block {*}[lmap value [list [expr {$part_x - $halo}] [expr {$stack_low - $halo}] \
  [expr {$part_x + $part_width + $halo}] [expr {$stack_high + $halo}]] { ord::microns_to_dbu $value }]

# Replace every flop by a scan flop but the reset synchronizer's. The
# shared swap matches each name as a pattern against its skip list, so
# the list holds the names without the netlist's escapes.
set reset_flops {}
foreach inst [$block getInsts] {
  if {[string match u_reset_sync.* [$inst getName]] && [string match *DFF* [[$inst getMaster] getName]]} {
    lappend reset_flops [string map {\\ ""} [$inst getName]]
  }
}
if {[llength [lsearch -all $reset_flops u_reset_sync.clear_stage*]] != 2} {
  error "expected the reset synchronizer's two clearing flops among [llength $reset_flops]"
}
scan_replace_flops $block [get_scan_enable $block] $reset_flops

# Hold each broadcast stage, with the partition's copy of the core reset
# and the gates from both to the partition, beside its partition's
# broadcast pins, and each egress input slice
# beside its partition's pair pins. Each region is
# sized for its cells at half density. The regions are made after the
# scan swap, which makes new instances. Instance names keep the netlist's
# escaped brackets.
set region_density 0.5
set front_holes {}
set egress_holes {}
set index 0
foreach partition $partitions {
  set stage "u_front.u_bcast.g_part\\\[$index\\\].u_stage."
  lassign [pin_span $partition bcast_*] low high
  set width [expr {[prefix_area $block $stage] / ($high - $low + 4) / $region_density}]
  set box [list [expr {$part_x - $halo - $width}] [expr {$low - 2}] [expr {$part_x - $halo}] [expr {$high + 2}]]
  set reset_copy "u_reset_sync.hold_stage2\\\[[expr {$index + 2}]\\\]"
  set reset_bypass "u_reset_sync.g_copy\\\[[expr {$index + 2}]\\\]."
  region_for $block bcast_stage_$index [list $stage $reset_copy $reset_bypass] [list $box]
  set drivers [private_drivers [$partition findITerm core_rst_n] 4]
  foreach iterm [$partition getITerms] {
    if {[string match bcast_* [[$iterm getMTerm] getName]]} {
      lappend drivers {*}[private_drivers $iterm 2]
    }
  }
  foreach cell [lsort -unique $drivers] {
    [$block findGroup bcast_stage_$index] addInst $cell
  }
  lappend front_holes $box

  incr index
}

# Hold the whole egress, its four input slices, the arbiter, the output
# slice, the egress copy of the core reset and the chunk-done flop, in one
# block in the middle of the egress column, between the pair pins of
# u_join1 and u_join2. The arbiter's grant then reaches every slice and
# the 256 bits of the output multiplexer within the block, and only the
# partitions' pair beats run along the column. The block fills at least
# the gap between the pair pins of u_join1 and u_join2.
set egress_west [expr {$part_x + $part_width + $halo}]
set egress_prefixes {u_egress. u_reset_sync.hold_stage2\\\[1\\\] u_reset_sync.g_copy\\\[1\\\].}
set egress_area 0.0
foreach prefix $egress_prefixes {
  set egress_area [expr {$egress_area + [prefix_area $block $prefix]}]
}
set egress_span [expr {$egress_area / ($core_x_high - $egress_west) / $::env(EGRESS_DENSITY)}]
lassign [pin_span [lindex $partitions 1] pair_*] join1_low join1_high
lassign [pin_span [lindex $partitions 2] pair_*] join2_low join2_high
set egress_middle [expr {($join1_low + $join2_high) / 2}]
set egress_span [expr {max($egress_span, $::env(EGRESS_SPAN) ? $join1_high - $join2_low : $join1_low - $join2_high)}]
set output_low [expr {$row_height * round(($egress_middle - $egress_span / 2) / $row_height)}]
set output_high [expr {$row_height * round(($egress_middle + $egress_span / 2) / $row_height)}]
set block_box [list $egress_west $output_low $core_x_high $output_high]

# Hold the output slice, the egress copy of the core reset and the
# chunk-done flop, which egress_tready reaches, in a box at the east edge
# of the block beside the egress pins, so that the ready's tree to the
# output registers stays short
set slice_prefixes {u_egress.u_output. u_egress.chunk_done u_reset_sync.hold_stage2\\\[1\\\] u_reset_sync.g_copy\\\[1\\\].}
set slice_area 0.0
foreach prefix $slice_prefixes {
  set slice_area [expr {$slice_area + [prefix_area $block $prefix]}]
}
set slice_height [expr {min(80.0, $output_high - $output_low)}]
set slice_width [expr {min($core_x_high - $egress_west, $slice_area / $slice_height / $::env(EGRESS_DENSITY))}]
set slice_low [expr {$row_height * round(($egress_middle - $slice_height / 2) / $row_height)}]
set slice_high [expr {$row_height * round(($egress_middle + $slice_height / 2) / $row_height)}]
set slice_box [list [expr {$site_width * floor(($core_x_high - $slice_width) / $site_width)}] $slice_low $core_x_high $slice_high]
region_for $block egress_output $slice_prefixes [list $slice_box]
region_for $block egress_block {u_egress.} [boxes_less $block_box [list $slice_box]]
lappend egress_holes $block_box

# Add the cells that the egress copy of the core reset drives ahead of its
# bypass cell, and the gates in front of the egress ports, so that the
# placer does not pull them to the west edge. Each copy's bypass cell
# stays with its copy: held in the front column, the egress copy's cell
# drew the output registers' enable gates 250 um west, and egress_tready
# missed by 393 ps at placement.
set egress_group [$block findGroup egress_output]
set reset_copy [$block findInst {u_reset_sync.hold_stage2\[1\]$_DFF_P_}]
if {$reset_copy eq "NULL"} {
  error "no egress copy of the core reset"
}
set reset_net [[$reset_copy findITerm QN] getNet]
foreach iterm [$reset_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [$inst getGroup] eq "NULL"} {
    $egress_group addInst $inst
  }
}
foreach bterm [$block getBTerms] {
  if {![string match egress_* [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} continue
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[$inst getGroup] eq "NULL" && ![[$inst getMaster] isSequential]} {
        $egress_group addInst $inst
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            foreach cell [private_drivers $input 2] {
              $egress_group addInst $cell
            }
          }
        }
      }
    }
  }
}

# Hold the rest of the front end and of the egress in their columns, so
# that no cell drifts over a partition while the cells are spread. The
# regions leave no row free, so every cell joins a group. Cells without a
# module in their name, which synthesis leaves flat, follow the most of
# their neighbours, and any left over go to the front end. Those that
# follow the egress join the egress block, where the output multiplexer
# and the slices' hold selects belong.
region_for $block front_column {u_front. u_regs. u_status. u_sync_ u_reset_sync.} \
  [boxes_less [list $margin_x $margin_y [expr {$part_x - $halo}] $core_y_high] $front_holes]
region_for $block egress_column {} \
  [boxes_less [list [expr {$part_x + $part_width + $halo}] $margin_y $core_x_high $core_y_high] $egress_holes]
set columns [dict create]
foreach group [$block getGroups] {
  dict set columns [$group getName] [expr {[string match bcast_stage_* [$group getName]] ? "front_column" : "egress_column"}]
}
dict set columns front_column front_column
set loose [lmap inst [$block getInsts] {
  expr {[$inst getGroup] eq "NULL" && ![[$inst getMaster] isBlock] && [[$inst getMaster] getType] ne "CORE_WELLTAP" ? $inst : [continue]}
}]

# Give no vote through test_mode and the core reset port, or through the
# inverters on them. Synthesis merges the reset copies' test-mode bypass
# into the logic of every region, and those gates would otherwise follow
# the inverters to the west edge.
set unvoted [dict create]
foreach port {test_mode core_rst_n} {
  set port_net [[$block findBTerm $port] getNet]
  dict set unvoted [$port_net getName] 1
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    set inputs [lmap pin [$inst getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }]
    if {[llength $inputs] != 1} continue
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        dict set unvoted [[$pin getNet] getName] 1
      }
    }
  }
}
# Count only nets of up to 32 pins at first, then, for cells that none of
# these reach, such as the output slice's hold selects, nets of up to 256
for {set pass 0} {$pass < 30 && [llength $loose]} {incr pass} {
  set left {}
  set fanout_limit [expr {$pass < 10 ? 32 : 256}]
  foreach inst $loose {
    set votes [dict create front_column 0 egress_column 0]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getITermCount] > $fanout_limit || [dict exists $unvoted [$net getName]]} continue
      foreach other [$net getITerms] {
        set group [[$other getInst] getGroup]
        if {$group ne "NULL"} {
          dict incr votes [dict get $columns [$group getName]]
        }
      }
    }
    if {[dict get $votes front_column] + [dict get $votes egress_column] == 0} {
      lappend left $inst
    } elseif {[dict get $votes egress_column] > [dict get $votes front_column]} {
      [$block findGroup egress_block] addInst $inst
    } else {
      [$block findGroup front_column] addInst $inst
    }
  }
  set loose $left
}
foreach inst $loose {
  [$block findGroup front_column] addInst $inst
}
puts "$level: [llength $loose] cells without a neighbour in a column joined the front end after $pass passes"

# Put the ingest stream, the scan ports and the core clock and reset on
# the west edge north of the middle, beside the sorter and u_join0's
# scan inputs, and the register port, the fabric clock and reset and the
# fabric chain south of it, beside the register file
set ingest_pins {}
set fabric_pins {}
set egress_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  switch -glob -- $name {
    egress_* { lappend egress_pins $name }
    ahb_* - irq - fabric_* - scan_in\[15\] - scan_out\[15\] { lappend fabric_pins $name }
    default { lappend ingest_pins $name }
  }
}
set middle [expr {$die_height / 2}]
set_io_pin_constraint -pin_names $ingest_pins -region left:[expr {$middle - 10}]-[expr {$die_height - 20}]
set_io_pin_constraint -pin_names $fabric_pins -region left:[expr {$middle - 150}]-[expr {$middle - 20}]

# Group the egress pins in bit order round egress_tready on the east
# edge, centred on the output slice
set lower {}
set upper {}
for {set bit 0} {$bit < 128} {incr bit} {
  lappend lower "egress_tdata\[$bit\]"
  lappend upper "egress_tdata\[[expr {$bit + 128}]\]"
}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend lower "egress_tkeep\[$bit\]"
  lappend upper "egress_tkeep\[[expr {$bit + 16}]\]"
}
set ordered [concat $lower egress_tvalid egress_tready egress_tlast [lreverse $upper]]
if {[llength $ordered] != [llength $egress_pins]} {
  error "expected [llength $ordered] egress pins, found [llength $egress_pins]"
}
set_io_pin_constraint -group -order -pin_names $ordered -region right:[expr {$egress_middle - 40}]-[expr {$egress_middle + 40}]
place_pins -hor_layers {M4 M6} -ver_layers {M5} -exclude top:* -exclude bottom:* -min_distance 0.096
puts "$level: [llength $ingest_pins] + [llength $fabric_pins] pins west, [llength $egress_pins] pins east"

# Report the floorplan
set macro_area [expr {4 * $part_width * $part_height + 6 * $sram_width * $sram_height}]
set free_area [expr {$core_width * $core_height - $macro_area - 3 * $channel * $part_width}]
set cell_area [standard_cell_area]
set report [open $build_dir/floorplan.txt w]
puts $report [format "die_um %.3f %.3f" $die_width $die_height]
puts $report [format "core_um %.3f %.3f" $core_width $core_height]
puts $report [format "front_end_column_um %.3f" $front_width]
puts $report [format "west_strip_um %.3f" [expr {$sram_x - $margin_x}]]
puts $report [format "merge_strip_um %.3f" [expr {$part_x - $sram_east}]]
puts $report [format "egress_column_um %.3f" $egress_width]
puts $report [format "partition_um %.3f %.3f" $part_width $part_height]
puts $report [format "channel_um %.3f" $channel]
puts $report [format "scan_cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "free_area_um2 %.1f" $free_area]
puts $report [format "utilization_with_scan %.3f" [expr {$cell_area / $free_area}]]
close $report

save_step 1_floorplan
