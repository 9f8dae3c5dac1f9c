# Top level scan chains and spare cells

source flow/common/setup.tcl
source flow/common/scan.tcl
source flow/common/spares.tcl
source flow/kmb_top/procs.tcl
open_step 2_pdn
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# Spread the cells once, without timing, to see where the flops lie
set channels [add_sram_channels $block $::env(SRAM_CHANNEL) $::env(CHANNEL_DENSITY)]
global_placement -density $::env(PLACE_DENSITY) -overflow $::env(PLACE_OVERFLOW)
remove_sram_channels $channels

# Stitch chains 0 to 14 through the core flops and chain 15 through the
# fabric flops, each column of flops in chains of its own
set core_chains {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_chains $chain
}
set split_x [expr {([[[$block findInst u_join0] getBBox] xMin] + [[[$block findInst u_join0] getBBox] xMax]) / 2}]
stitch_columns $block [dict create core_clk $core_chains fabric_clk {15}] $split_x $build_dir/scan_chains.txt

# Feed each core chain from u_join3's output of the same chain, and chain
# 14 from its chain 15, in place of the scan input port, which already
# feeds u_join0
set last_partition [$block findInst u_join3]
foreach chain $core_chains {
  set source [expr {$chain == 14 ? 15 : $chain}]
  set partition_net [[$last_partition findITerm "scan_out\[$source\]"] getNet]
  if {$partition_net eq "NULL" || [llength [$partition_net getBTerms]]} {
    error "u_join3 scan_out\[$source\] is not free to feed chain $chain"
  }
  set heads {}
  foreach iterm [[[$block findBTerm "scan_in\[$chain\]"] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend heads $iterm
    }
  }
  if {[llength $heads] != 1} {
    error "chain $chain has [llength $heads] heads on scan_in\[$chain\]"
  }
  set head [lindex $heads 0]
  $head disconnect
  $head connect $partition_net
}
puts "scan: chains 0 to 14 fed from u_join3"

# Read the chains back in order
proc read_chains {file_name} {
  set file [open $file_name]
  set chains [dict create]
  while {[gets $file line] >= 0} {
    if {[regexp {^chain (\d+) clock (\S+)} $line -> chain clock]} {
      dict set chains $chain clock $clock
      dict set chains $chain flops {}
    } elseif {[regexp {^\s+\d+ (\S+)} $line -> name]} {
      dict with chains $chain {
        lappend flops $name
      }
    }
  }
  close $file
  return $chains
}

# Move the last flop that is no first stage to the end of its chain
proc end_off_first_stage {block chain flops} {
  set count [llength $flops]
  for {set keep [expr {$count - 1}]} {$keep >= 0} {incr keep -1} {
    if {![string match *sync_stage1* [lindex $flops $keep]]} break
  }
  if {$keep < 0} {
    error "chain $chain holds only first stages"
  }
  if {$keep == $count - 1} {
    return $flops
  }
  set moved [$block findInst [lindex $flops $keep]]
  set next [$block findInst [lindex $flops $keep+1]]
  set last [$block findInst [lindex $flops end]]
  set before [[$moved findITerm SI] getNet]
  set port [$block findBTerm "scan_out\[$chain\]"]
  [$next findITerm SI] disconnect
  [$next findITerm SI] connect $before
  [$moved findITerm SI] disconnect
  [$moved findITerm SI] connect [[$last findITerm QN] getNet]
  $port disconnect
  $port connect [[$moved findITerm QN] getNet]
  puts "scan: chain $chain now ends on [lindex $flops $keep]"
  return [concat [lreplace $flops $keep $keep] [list [lindex $flops $keep]]]
}

# End no chain on a synchronizer's first stage, and check that each core
# chain ends in the core domain
set chains [read_chains $build_dir/scan_chains.txt]
set file [open $build_dir/scan_chains.txt w]
dict for {chain settings} $chains {
  set flops [end_off_first_stage $block $chain [dict get $settings flops]]
  puts $file "chain $chain clock [dict get $settings clock] length [llength $flops]"
  set position 0
  foreach name $flops {
    puts $file "  $position $name"
    incr position
  }
}
close $file
foreach chain $core_chains {
  foreach iterm [[[$block findBTerm "scan_out\[$chain\]"] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [clock_root [[$iterm getInst] findITerm CLK]] ne "core_clk"} {
      error "chain $chain does not end in the core domain"
    }
  }
}

# Place spare clusters along the west strip, the merge strip and the
# egress column, at most 60 um apart, and in the end strips (below), all
# in the core domain, and one more beside an ungated flop of kmb_regs and
# of kmb_ingest, with four flops each on that flop's clock net
set partition_box [[$block findInst u_join0] getBBox]
set sram_west {}
set sram_east {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set box [$inst getBBox]
    set sram_west [expr {$sram_west eq "" ? [$box xMin] : min($sram_west, [$box xMin])}]
    set sram_east [expr {$sram_east eq "" ? [$box xMax] : max($sram_east, [$box xMax])}]
  }
}
set core [$block getCoreArea]
set halo [ord::microns_to_dbu 1.0]
set columns [list \
  [expr {([$core xMin] + $sram_west - $halo) / 2}] \
  [expr {($sram_east + [$partition_box xMin]) / 2}] \
  [expr {([$partition_box xMax] + [$core xMax]) / 2}]]
set pitch [ord::microns_to_dbu 60.0]
set rows [expr {int(ceil(double([$core dy]) / $pitch))}]

# The strips above and below the partition stack lie up to 90 um from the
# columns' clusters across the partitions' width, so each strip gets two
# more, at a third and two thirds of that width, in the strip's middle
set stack_low 1e12
set stack_high 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "fakeram_256x128"} {
    set box [$inst getBBox]
    set stack_low [expr {min($stack_low, [$box yMin])}]
    set stack_high [expr {max($stack_high, [$box yMax])}]
  }
}
set strip_points {}
foreach y [list [expr {([$core yMin] + $stack_low) / 2}] [expr {($stack_high + [$core yMax]) / 2}]] {
  foreach part {1 2} {
    set x [expr {[$partition_box xMin] + $part * [$partition_box dx] / 3}]
    lappend strip_points [list $x [expr {int($y)}]]
  }
}
set regs_flop [ungated_flop $block u_regs. fabric_clk]
set ingest_flop [ungated_flop $block u_front.u_ingest. core_clk]
set anchors [list $regs_flop $ingest_flop]
set clusters [expr {[llength $columns] * $rows + [llength $strip_points] + [llength $anchors]}]
# Aim at 2.5% of the placed area, which repair makes about a tenth larger
# than this one. The placed and the routed checks both hold the spares to
# 2 to 3%, and routing adds another tenth, so the placed share is the
# higher of the two.
set target [expr {0.025 * 1.1 * [standard_cell_area]}]
set copies [expr {max(1, int(round($target / ($clusters * [spare_cluster_area]))))}]
set anchor_extra [expr {max(0, 4 - 2 * $copies)}]
puts [format "spares: %d clusters of %d copies for a target of %.1f um2" $clusters $copies $target]

set core_clock [[$block findBTerm core_clk] getNet]
set report [open $build_dir/spares.txt w]
set index 0
foreach x $columns {
  for {set row 0} {$row < $rows} {incr row} {
    set y [expr {int([$core yMin] + ($row + 0.5) * [$core dy] / $rows)}]
    set flops [add_spare_cluster $block $index $x $y $copies 0 $core_clock]
    puts $report [format "cluster %d at %.1f %.1f flops %d" $index [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $flops]
    incr index
  }
}
foreach point $strip_points {
  lassign $point x y
  set flops [add_spare_cluster $block $index $x $y $copies 0 $core_clock]
  puts $report [format "cluster %d at %.1f %.1f flops %d in an end strip" $index [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $flops]
  incr index
}
foreach anchor $anchors {
  set box [$anchor getBBox]
  set flops [add_spare_cluster $block $index [$box xMax] [$box yMin] $copies $anchor_extra [[$anchor findITerm CLK] getNet]]
  puts $report [format "cluster %d at %.1f %.1f flops %d beside %s" $index \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMin]] $flops [$anchor getName]]
  incr index
}
close $report

# Legalize, then hold the spares where they are
global_connect
settle_regions $block
detailed_placement
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

save_step 3_1_scan
