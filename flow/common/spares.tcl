# Spare cell clusters

# Cells of one cluster: scan flops, gates of each kind, buffers and ties
set spare_cluster {
  SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
  NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R
  AOI21x1_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R
  INVx2_ASAP7_75t_R INVx2_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R
  XOR2x1_ASAP7_75t_R OR2x2_ASAP7_75t_R
  TIEHIx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R
}

# Is the point inside a macro, its halo or a channel blockage
proc spare_point_blocked {block x y keepout} {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$x > [$box xMin] - $keepout && $x < [$box xMax] + $keepout &&
        $y > [$box yMin] - $keepout && $y < [$box yMax] + $keepout} {
      return 1
    }
  }
  return 0
}

# Place spare clusters on a grid of the given pitch over the core, moving a
# point off a macro to the nearest free place, with enough copies of the
# cluster to make share of the standard-cell area. Spare inputs and clock
# pins are tied low by the cluster's own tie cell. Logic and ties are set
# dont_touch. Flops are not, since a dont_touch flop stops the clock tree
# builder. Returns the cluster centres.
proc insert_spare_clusters {block pitch share keepout} {
  global spare_cluster
  set db [ord::get_db]
  set core [$block getCoreArea]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

  # Size the clusters
  set cluster_area 0.0
  foreach name $spare_cluster {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "no spare cell $name"
    }
    set cluster_area [expr {$cluster_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  set pitch_dbu [ord::microns_to_dbu $pitch]
  set columns [expr {int(ceil(double([$core dx]) / $pitch_dbu))}]
  set rows [expr {int(ceil(double([$core dy]) / $pitch_dbu))}]
  set clusters [expr {$columns * $rows}]
  set target [expr {$share * [standard_cell_area]}]
  set copies [expr {max(1, int(round($target / ($clusters * $cluster_area))))}]
  puts [format "spares: %d clusters of %d cells x %d, %.1f um2 for a target of %.1f um2" \
    $clusters [llength $spare_cluster] $copies [expr {$clusters * $copies * $cluster_area}] $target]

  set keepout_dbu [ord::microns_to_dbu $keepout]
  set centres {}
  set index 0
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set x [expr {int([$core xMin] + ($column + 0.5) * [$core dx] / $columns)}]
      set y [expr {int([$core yMin] + ($row + 0.5) * [$core dy] / $rows)}]

      # Take the nearest point clear of the SRAMs and their channels
      set best ""
      set step [ord::microns_to_dbu 1.0]
      for {set radius 0} {$radius <= $pitch_dbu && $best eq ""} {incr radius $step} {
        foreach {dx dy} {0 0 1 0 -1 0 0 1 0 -1 1 1 1 -1 -1 1 -1 -1} {
          set try_x [expr {$x + $dx * $radius}]
          set try_y [expr {$y + $dy * $radius}]
          if {$try_x < [$core xMin] || $try_x > [$core xMax] - $step * 4 ||
              $try_y < [$core yMin] || $try_y > [$core yMax] - $step * 4} continue
          if {![spare_point_blocked $block $try_x $try_y $keepout_dbu]} {
            set best [list $try_x $try_y]
            break
          }
        }
      }
      if {$best eq ""} {
        error "no room for spare cluster $index near [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
      }
      lassign $best x y
      set x [expr {[$core xMin] + $site_width * int(($x - [$core xMin]) / $site_width)}]
      set y [expr {[$core yMin] + $row_height * int(($y - [$core yMin]) / $row_height)}]

      # Make the cluster's tie-low net, then its cells side by side in rows
      # of 3.5 um, narrow enough for the SRAM channels, every input on that net
      set low [odb::dbNet_create $block "spare_${index}_low"]
      set wrap [ord::microns_to_dbu 3.5]
      set cell_x $x
      set cell_y $y
      set count 0
      foreach name [concat TIELOx1_ASAP7_75t_R [lrepeat $copies {*}$spare_cluster]] {
        set master [$db findMaster $name]
        set inst [odb::dbInst_create $block $master "spare_${index}_${count}"]
        $inst setLocation $cell_x $cell_y
        $inst setPlacementStatus PLACED
        set cell_x [expr {$cell_x + [$master getWidth]}]
        if {$cell_x - $x > $wrap} {
          set cell_x $x
          set cell_y [expr {$cell_y + $row_height}]
        }
        if {$count == 0} {
          [$inst findITerm L] connect $low
        }
        foreach iterm [$inst getITerms] {
          if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm isInputSignal]} {
            $iterm connect $low
          }
        }
        if {![string match SDF* $name]} {
          $inst setDoNotTouch 1
        }
        incr count
      }
      lappend centres [list [expr {$x + ($cell_x - $x) / 2}] $y]
      incr index
    }
  }
  return $centres
}

# Check that every placed cell lies within reach of a spare cluster, and
# that the spares make their share of the standard-cell area
proc check_spares {block reach_um low_share high_share} {
  set centres {}
  set spare_area 0.0
  set clusters [dict create]
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set cluster [lindex [split [$inst getName] _] 1]
    set box [$inst getBBox]
    dict lappend clusters $cluster [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  dict for {cluster points} $clusters {
    set sum_x 0
    set sum_y 0
    foreach point $points {
      incr sum_x [lindex $point 0]
      incr sum_y [lindex $point 1]
    }
    lappend centres [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
  }
  set worst 0.0
  set worst_inst ""
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest 1e30
    foreach centre $centres {
      set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
      set nearest [expr {min($nearest, $distance)}]
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_inst [$inst getName]
    }
  }
  set worst_um [ord::dbu_to_microns [expr {int($worst)}]]
  set area [standard_cell_area]
  set spare_share [expr {$spare_area / $area}]
  set result [format "spare_clusters %d\nspare_area_um2 %.1f\nspare_share_pct %.2f\nspare_farthest_um %.1f\nspare_farthest_cell %s" \
    [dict size $clusters] $spare_area [expr {100 * $spare_share}] $worst_um $worst_inst]
  puts $result
  if {$worst_um > $reach_um} {
    error "spares: $worst_inst is $worst_um um from the nearest cluster"
  }
  if {$spare_share < $low_share || $spare_share > $high_share} {
    error [format "spares: %.2f%% of the standard-cell area" [expr {100 * $spare_share}]]
  }
  return $result
}
