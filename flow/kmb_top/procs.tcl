# Top level procedures

# Hold the channel east of each SRAM's pin edge to a low cell density
# while the cells are spread, so that the pins stay reachable. The
# legalizer takes every blockage as full, so the caller removes them again
# before it runs.
proc add_sram_channels {block width density} {
  set blockages {}
  set width_dbu [ord::microns_to_dbu $width]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    set box [$inst getBBox]
    set blockage [odb::dbBlockage_create $block [$box xMax] [$box yMin] [expr {[$box xMax] + $width_dbu}] [$box yMax]]
    $blockage setMaxDensity $density
    lappend blockages $blockage
  }
  return $blockages
}

proc remove_sram_channels {blockages} {
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
}

# Make one spare cluster at a point, in rows of 3.5 um, with extra scan
# flops on top of the copies of the common cluster. Every input is on the
# cluster's own tie-low net but the flops' clock pins, which join the
# given ungated clock net, so that a metal change can use a flop without
# touching the clock tree. Logic and ties are dont_touch, flops are not,
# since a dont_touch flop stops the clock tree builder.
proc add_spare_cluster {block index x y copies extra_flops clock_net} {
  global spare_cluster
  set db [ord::get_db]
  set core [$block getCoreArea]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set x [expr {[$core xMin] + $site_width * int(($x - [$core xMin]) / $site_width)}]
  set y [expr {[$core yMin] + $row_height * int(($y - [$core yMin]) / $row_height)}]

  set low [odb::dbNet_create $block "spare_${index}_low"]
  set wrap [ord::microns_to_dbu 3.5]
  set cell_x $x
  set cell_y $y
  set count 0
  set flops 0
  set names [concat TIELOx1_ASAP7_75t_R [lrepeat $copies {*}$spare_cluster] [lrepeat $extra_flops SDFHx1_ASAP7_75t_R]]
  foreach name $names {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "no spare cell $name"
    }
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
      set tied 0
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm isInputSignal]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          $iterm connect $clock_net
          continue
        }

        # Start a new tie cell every twelve inputs, since one cell on all of
        # a cluster's inputs broke the slew limit
        if {$tied == 12} {
          set low [odb::dbNet_create $block "spare_${index}_low_$count"]
          set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] "spare_${index}_tie_$count"]
          $tie setLocation $cell_x $cell_y
          $tie setPlacementStatus PLACED
          [$tie findITerm L] connect $low
          $tie setDoNotTouch 1
          set cell_x [expr {$cell_x + [[$tie getMaster] getWidth]}]
          set tied 0
        }
        $iterm connect $low
        incr tied
      }
    }
    if {[string match SDF* $name]} {
      incr flops
    } else {
      $inst setDoNotTouch 1
    }
    incr count
  }
  return $flops
}

# Area of one copy of the common cluster, in um2
proc spare_cluster_area {} {
  global spare_cluster
  set area 0.0
  foreach name $spare_cluster {
    set master [[ord::get_db] findMaster $name]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $area
}

# A scan flop of a module on the ungated net of a clock port, by name prefix
proc ungated_flop {block prefix clock_port} {
  set clock_net [[$block findBTerm $clock_port] getNet]
  set length [string length $prefix]
  foreach inst [$block getInsts] {
    if {![string equal -length $length $prefix [$inst getName]]} continue
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    if {[[$inst findITerm CLK] getNet] eq $clock_net} {
      return $inst
    }
  }
  error "no flop under $prefix on the ungated $clock_port net"
}

# Settle the groups before legalizing. A cell that stands in a region but
# belongs to no group, such as a spare, joins that region's group, and a
# member that repair has put outside its region, such as a buffer on the
# way to the arbiter, leaves its group. Else the legalizer moves either
# one up to a column's length away. While the column regions stand, a
# cell in a gap between regions joins the nearest one.
proc settle_regions {block} {
  set regions {}
  foreach region [$block getRegions] {
    set groups [$region getGroups]
    if {[llength $groups] == 0} continue
    foreach box [$region getBoundaries] {
      lappend regions [list [lindex $groups 0] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set covered [expr {[$block findRegion front_column] ne "NULL"}]
  set joined 0
  set left 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set inside ""
    set nearest ""
    set nearest_distance 0
    foreach region $regions {
      lassign $region group x_low y_low x_high y_high
      if {$x >= $x_low && $x < $x_high && $y >= $y_low && $y < $y_high} {
        set inside $group
        break
      }
      set distance [expr {max(0, $x_low - $x, $x - $x_high) + max(0, $y_low - $y, $y - $y_high)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $group
        set nearest_distance $distance
      }
    }

    # While the column regions cover the core, give a cell in a gap
    # between the regions the group of the nearest one, since there is no
    # legal place outside them
    if {$inside eq "" && $covered} {
      set inside $nearest
    }
    set group [$inst getGroup]
    if {$group ne "NULL" && $group ne $inside} {
      $group removeInst $inst
      incr left
    }
    if {$inside ne "" && $group ne $inside} {
      $inside addInst $inst
      incr joined
    }
  }
  puts "regions: $joined cells joined the group of the region they stand in, $left left theirs"
}

# Stitch the scan flops of each clock into that clock's chains by
# location, keeping the front-end and egress columns, split at split_x,
# in chains of their own, so that no chain runs back and forth across the
# partitions. Each column takes a share of the chains by its flop count,
# each chain a vertical strip of the column, run from south to north.
# The chain file gives each flop's place, as the shared stitch writes it.
proc stitch_columns {block chains_by_clock split_x chain_file} {
  set flops [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set clock [clock_root [$inst findITerm CLK]]
    if {![dict exists $chains_by_clock $clock]} {
      error "scan flop [$inst getName] is clocked by $clock, which has no chains"
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend flops $clock [list $inst $x $y [expr {$x < $split_x ? "west" : "east"}]]
  }

  set report [open $chain_file w]
  dict for {clock chains} $chains_by_clock {
    set west [lsearch -all -inline -index 3 [dict get $flops $clock] west]
    set east [lsearch -all -inline -index 3 [dict get $flops $clock] east]
    set count [llength $chains]
    set east_chains [expr {[llength $east] == 0 ? 0 :
      max(1, min($count - ([llength $west] > 0), int(round(double($count) * [llength $east] / ([llength $west] + [llength $east])))))}]
    set columns [list $west [expr {$count - $east_chains}] $east $east_chains]
    set next 0
    foreach {members column_chains} $columns {
      set members [lsort -integer -index 1 $members]
      set total [llength $members]
      set start 0
      for {set index 0} {$index < $column_chains} {incr index} {
        set chain [lindex $chains $next]
        incr next
        set end [expr {($index + 1) * $total / $column_chains}]
        set strip [lsort -integer -index 2 [lrange $members $start [expr {$end - 1}]]]
        set start $end
        if {[llength $strip] == 0} {
          error "chain $chain on $clock has no flops"
        }
        set net [port_net $block "scan_in\[$chain\]"]
        set position 0
        puts $report "chain $chain clock $clock length [llength $strip]"
        foreach member $strip {
          set inst [lindex $member 0]
          [$inst findITerm SI] connect $net
          set output [$inst findITerm QN]
          set net [$output getNet]
          if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_chain_${chain}_$position"]
            $output connect $net
          }
          puts $report "  $position [$inst getName]"
          incr position
        }
        drive_port $block "scan_out\[$chain\]" $net
        puts "scan: chain $chain on $clock, [llength $strip] flops in the [lindex $member 3] column"
      }
    }
  }
  close $report
}

# Free the cells of the two column groups and remove those groups, since
# timing-driven spreading needs room outside every group for the buffers
# that it adds. Returns the column of each freed cell by name.
proc free_columns {block} {
  set column_of [dict create]
  foreach name {front_column egress_column} {
    set group [$block findGroup $name]
    foreach inst [$group getInsts] {
      dict set column_of [$inst getName] $name
      $group removeInst $inst
    }
    set region [$block findRegion $name]
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
  }
  return $column_of
}

# Move every cell that stands over the partition column to the near edge
# of its own column, keeping its height, so that the legalizer takes it
# back to the column it came from. A new cell goes to the nearer edge. A
# cell that spreading carried across the partitions into the other column
# is taken back too, since its loops would otherwise cross the die.
proc return_to_columns {block column_of west_x east_x} {
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {PLACED SUGGESTED}} continue
    lassign [$inst getLocation] x y
    set right [expr {$x + [[$inst getMaster] getWidth]}]
    set name [$inst getName]
    set front [expr {[dict exists $column_of $name] && [dict get $column_of $name] eq "front_column"}]
    set egress [expr {[dict exists $column_of $name] && [dict get $column_of $name] eq "egress_column"}]
    if {($right <= $west_x && !$egress) || ($x >= $east_x && !$front)} continue
    if {[dict exists $column_of $name]} {
      set side [dict get $column_of $name]
    } else {
      set side [expr {$x - $west_x < $east_x - $x ? "front_column" : "egress_column"}]
    }
    if {$side eq "front_column"} {
      $inst setLocation [expr {$west_x - [[$inst getMaster] getWidth]}] $y
    } else {
      $inst setLocation $east_x $y
    }
    incr moved
  }
  puts "columns: $moved cells taken back from over the partitions"
}

# Clock arrival at one pin, midway between early and late, in ps
proc pin_clock_arrival {pin clock corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 6 $pin }
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    error "no arrival of $clock at $pin at $corner"
  }
  return [expr {($early + $late) / 2}]
}

# Registers that the functional ports reach or are reached from, by the
# clock pin's name. The scan ports are left out, since in functional mode
# they reach nothing but a partition's scan pins and the chains' ends.
proc port_register_clock_pins {} {
  set pins {}
  set inputs [get_ports {ingest_t* egress_tready ahb_h* fabric_rst_n}]
  set outputs [get_ports {ingest_tready egress_tvalid egress_tdata[*] egress_tkeep[*] egress_tlast ahb_hreadyout ahb_hresp ahb_hrdata[*] irq}]
  foreach inst [concat [registers_from $inputs] [registers_to $outputs]] {
    if {[get_full_name $inst] eq "" || [get_property $inst is_macro]} continue
    foreach clock_pin [get_pins -of_objects $inst -filter "is_register_clock == 1"] {
      dict set pins [get_full_name $clock_pin] 1
    }
  }
  return [dict keys $pins]
}

# Spread of a clock at one corner: mean, earliest and latest arrival at
# its registers, and the port register farthest from the mean with its
# offset and the count of port registers, in ps
proc clock_spread {clock corner port_pins} {
  set by_corner [::clock_arrival::sinks $clock]
  set arrivals [dict get $by_corner $corner]
  set mean [::clock_arrival::mean $arrivals]
  set low [tcl::mathfunc::min {*}[dict values $arrivals]]
  set high [tcl::mathfunc::max {*}[dict values $arrivals]]
  set worst 0.0
  set worst_pin none
  set count 0
  dict for {pin time} $arrivals {
    if {[get_full_name $pin] ni $port_pins} continue
    incr count
    if {abs($time - $mean) > $worst} {
      set worst [expr {abs($time - $mean)}]
      set worst_pin [get_full_name $pin]
    }
  }
  return [list $mean $low $high $worst $worst_pin $count [dict size $arrivals]]
}

# Write the clock figures of one corner to a summary: each clock's
# spread and port registers, each SRAM's and partition's clock pin, and
# the partitions' registers taken as the pin's arrival plus the
# partition's own mean insertion, where its routed report gives one
proc report_clock_figures {summary corner} {
  set port_pins [port_register_clock_pins]
  foreach clock {core_clk fabric_clk} {
    lassign [clock_spread $clock $corner $port_pins] mean low high worst worst_pin count total
    puts $summary [format "%s_%s_registers %d\n%s_%s_insertion_mean_ps %.1f\n%s_%s_insertion_min_ps %.1f\n%s_%s_insertion_max_ps %.1f\n%s_%s_skew_ps %.1f" \
      $corner $clock $total $corner $clock $mean $corner $clock $low $corner $clock $high $corner $clock [expr {$high - $low}]]
    puts $summary [format "%s_%s_port_registers %d\n%s_%s_port_register_offset_ps %.1f %s" \
      $corner $clock $count $corner $clock $worst $worst_pin]
    if {$clock eq "core_clk"} {
      set core_mean $mean
    }
  }
  set block [ord::get_db_block]
  set sram_times {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
      lappend sram_times [pin_clock_arrival [$inst getName]/clk core_clk $corner]
    }
  }
  puts $summary [format "%s_sram_clock_ps %.1f %.1f" $corner [tcl::mathfunc::min {*}$sram_times] [tcl::mathfunc::max {*}$sram_times]]
  set inner ""
  set partition_report [file join [file dirname $::build_dir] kmb_join final_func_$corner.txt]
  if {[file exists $partition_report]} {
    regexp -line {^insertion_mean_ps (\S+)} [read [set file [open $partition_report]]] -> inner
    close $file
  }
  foreach name {u_join0 u_join1 u_join2 u_join3} {
    set time [pin_clock_arrival $name/core_clk core_clk $corner]
    if {$inner eq ""} {
      puts $summary [format "%s_%s_clock_pin_ps %.1f" $corner $name $time]
    } else {
      puts $summary [format "%s_%s_clock_pin_ps %.1f registers %.1f offset %.1f" $corner $name $time \
        [expr {$time + $inner}] [expr {$time + $inner - $core_mean}]]
    }
  }
}
