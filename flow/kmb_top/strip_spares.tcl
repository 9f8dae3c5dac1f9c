# Top level: spare clusters in the strips above and below the partition
# stack, added to the routed design.
#
# The scan stage puts two clusters in each of these strips, but while the
# column regions stand every cell in a gap between them joins the nearest
# region's group (settle_regions), so those clusters settle at the front
# column's edge. The clock tree later puts buffers in the strips' middle,
# up to 59 um from a spare, against 50 um. Here one cluster is added at a
# third and at two thirds of the partitions' width in the middle of each
# strip, in free rows, with every other cell held in place, and routed.
# Their flops' clock pins are tied low, as in the partition's clusters: a
# metal change that uses one joins it to a nearby leaf net of the tree,
# which these clusters, added after the tree, are not part of.

source flow/common/setup.tcl
source flow/common/spares.tcl
source flow/kmb_top/procs.tcl

read_db $build_dir/$::env(SPARES_FROM).odb
layout_settings
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
remove_fillers

# Copies of the common cluster in each of the scan stage's clusters, from
# the flops of cluster 0, which has no extra flops, and the next free
# cluster number
set per_copy [llength [lsearch -all $spare_cluster SDF*]]
set first_flops 0
set numbers {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_} [$inst getName] -> number]} {
    lappend numbers $number
    if {$number == 0 && [string match SDF* [[$inst getMaster] getName]]} {
      incr first_flops
    }
  }
}
if {!$first_flops} {
  error "no spare flop in cluster 0"
}
set copies [expr {$first_flops / $per_copy}]
set next_index [expr {[tcl::mathfunc::max {*}$numbers] + 1}]
puts "$level: [llength [lsort -unique $numbers]] clusters, $copies copies of the common cluster in cluster 0"

# The strips' middles, at a third and two thirds of the partitions' width
set partition_box [[$block findInst u_join0] getBBox]
set core [$block getCoreArea]
set stack_low 1e12
set stack_high 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "kmb_join"} {
    set box [$inst getBBox]
    set stack_low [expr {min($stack_low, [$box yMin])}]
    set stack_high [expr {max($stack_high, [$box yMax])}]
  }
}
set points {}
foreach y [list [expr {([$core yMin] + $stack_low) / 2}] [expr {($stack_high + [$core yMax]) / 2}]] {
  foreach part {1 2} {
    lappend points [list [expr {[$partition_box xMin] + $part * [$partition_box dx] / 3}] [expr {int($y)}]]
  }
}

# Hold every placed cell where it is
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}

global_route -start_incremental
set clock_net [[$block findBTerm core_clk] getNet]
set tie_master [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R]
set index $next_index
set report [open $build_dir/strip_spares.txt w]
foreach point $points {
  lassign $point x y
  set flops [add_spare_cluster $block $index $x $y $copies 0 $clock_net]

  # Take the flops' clock pins off the clock root again and tie them low
  # by a tie cell of their own
  set low [odb::dbNet_create $block "spare_${index}_low_clock"]
  set tie [odb::dbInst_create $block $tie_master "spare_${index}_tie_clock"]
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  [$tie findITerm L] connect $low
  $tie setDoNotTouch 1
  foreach inst [$block getInsts] {
    if {[string match "spare_${index}_*" [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
      set clock_pin [$inst findITerm CLK]
      $clock_pin disconnect
      $clock_pin connect $low
    }
  }
  set line [format "cluster %d at %.1f %.1f, %d flops with their clock pins tied low" $index \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $flops]
  puts $report $line
  puts "$level: $line"
  incr index
}
close $report
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
global_route -end_incremental

# Fill the rows again and route the new cells' nets, as the ECO does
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

# Check the reach once more: every cell but fill within 50 um of a cluster
set centres {}
set clusters [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_} [$inst getName] -> cluster]} {
    lassign [$inst getLocation] cell_x cell_y
    dict lappend clusters $cluster [list $cell_x $cell_y]
  }
}
dict for {cluster spots} $clusters {
  set sum_x 0
  set sum_y 0
  foreach spot $spots {
    incr sum_x [lindex $spot 0]
    incr sum_y [lindex $spot 1]
  }
  lappend centres [list [expr {$sum_x / [llength $spots]}] [expr {$sum_y / [llength $spots]}]]
}
set worst 0
set worst_name ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP} || [regexp {^(FILLER|DECAP)} [$master getName]]} continue
  lassign [$inst getLocation] cell_x cell_y
  set nearest 1e30
  foreach centre $centres {
    set nearest [expr {min($nearest, hypot($cell_x - [lindex $centre 0], $cell_y - [lindex $centre 1]))}]
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_name [$inst getName]
  }
}
puts [format "$level: farthest cell from a spare cluster %.1f um, %s" [ord::dbu_to_microns [expr {int($worst)}]] $worst_name]

save_step $::env(SPARES_TO)
