# Floorplan and scan targets of a placed or routed level

set level $::env(CHECK_LEVEL)
set database $::env(CHECK_DB)
set synth_netlist $::env(CHECK_SYNTH_NETLIST)
set flow_scripts $::env(CHECK_FLOW_SCRIPTS)
set passed 0
set failed 0

# Print one item with its figure and verdict
proc item {name figure ok} {
  global passed failed
  puts [format "floorplan: %-28s %s: %s" $name $figure [expr {$ok ? "PASS" : "FAIL"}]]
  if {$ok} {
    incr passed
  } else {
    incr failed
  }
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

# Read a file whole, failing if it is missing
proc read_text {path} {
  if {![file readable $path]} {
    error "cannot read $path"
  }
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# Limits of the specification
set utilization_limit 0.58
set slvt_limit 0.25
set spare_low 0.02
set spare_high 0.03
set spare_reach 50.0
set channel_limit 10.0
set top_layer [dict get {kmb_join 6 kmb_top 7} $level]

read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
puts "floorplan: $level from $database"

# Sort the instances
set die [$block getDieArea]
set core [$block getCoreArea]
set macros {}
set blocks {}
set cells {}
set taps 0
set fill 0
set cell_area 0.0
set spare_area 0.0
set slvt 0
set standard 0
set spares {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    if {$name eq "fakeram_256x128"} {
      lappend macros $inst
    } else {
      lappend blocks $inst
    }
    continue
  }
  if {[$master getType] in {CORE_WELLTAP ENDCAP}} {
    incr taps
    continue
  }
  if {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} $name]} {
    incr fill
    continue
  }
  incr standard
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  set box [$inst getBBox]
  set x [expr {[um [expr {([$box xMin] + [$box xMax]) / 2}]]}]
  set y [expr {[um [expr {([$box yMin] + [$box yMax]) / 2}]]}]
  lappend cells [list $inst $x $y]
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
    lappend spares [list $x $y]
  }
}
puts "floorplan: [llength $cells] standard cells, $taps taps, $fill fill cells, [llength $macros] SRAMs, [llength $blocks] partitions"

# Footprint of the macros and partitions
set footprint 0.0
foreach inst [concat $macros $blocks] {
  set box [$inst getBBox]
  set footprint [expr {$footprint + [um [$box dx]] * [um [$box dy]]}]
}
set free_area [expr {[um [$core dx]] * [um [$core dy]] - $footprint}]

# Utilization at the start: the area of the synthesized netlist's cells
# against the core less the macro footprints. The flow sizes the core at 58% and rounds it up to whole
# sites and rows, so the figure may lie up to a point below.
set modules [dict create]
set module ""
foreach line [split [read_text $synth_netlist] \n] {
  if {[regexp {^\s*module\s+(\S+?)\s*\(} $line -> module]} {
    dict set modules $module {}
  } elseif {[regexp {^\s*endmodule} $line]} {
    set module ""
  } elseif {$module ne "" && [regexp {^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+\S+\s*\(} $line -> master_name]} {
    dict with modules {
      dict incr $module $master_name
    }
  }
}
set db [ord::get_db]
proc module_area {modules name} {
  global module_areas db
  if {[info exists module_areas($name)]} {
    return $module_areas($name)
  }
  set area 0.0
  dict for {master_name count} [dict get $modules $name] {
    if {[dict exists $modules $master_name]} {
      set area [expr {$area + $count * [module_area $modules $master_name]}]
      continue
    }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "no abstract of $master_name, read from $::synth_netlist"
    }
    if {[$master isBlock]} continue
    set area [expr {$area + $count * [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set module_areas($name) $area
  return $area
}
if {![dict exists $modules $level]} {
  error "no module $level in $synth_netlist"
}
set synthesized [module_area $modules $level]
if {$synthesized == 0.0} {
  error "no standard cells in $synth_netlist"
}
set start [expr {$synthesized / $free_area}]
set placed [expr {$cell_area / $free_area}]
if {$level eq "kmb_join"} {
  item "utilization at start" [format "%.2f%% (%.1f um2 on %.1f um2), placed %.2f%%" [expr {100 * $start}] \
    $synthesized $free_area [expr {100 * $placed}]] [expr {$start <= $utilization_limit && $start >= $utilization_limit - 0.01}]
} else {
  puts [format "floorplan: utilization at start %.2f%%, placed %.2f%%, no target at the top" \
    [expr {100 * $start}] [expr {100 * $placed}]]
}

# Keep-outs: no standard cell and no row within the flow's halo of a macro
set floorplan_script [read_text flow/$level/floorplan.tcl]
if {![regexp {\nset halo ([0-9.]+)} $floorplan_script -> halo]} {
  error "no halo in flow/$level/floorplan.tcl"
}
set intruders 0
set rows_inside 0
set halo_dbu [ord::microns_to_dbu $halo]
foreach inst [concat $macros $blocks] {
  set box [$inst getBBox]
  set x_low [expr {[$box xMin] - $halo_dbu}]
  set x_high [expr {[$box xMax] + $halo_dbu}]
  set y_low [expr {[$box yMin] - $halo_dbu}]
  set y_high [expr {[$box yMax] + $halo_dbu}]
  foreach cell $cells {
    set cell_box [[lindex $cell 0] getBBox]
    if {[$cell_box xMax] > $x_low && [$cell_box xMin] < $x_high && [$cell_box yMax] > $y_low && [$cell_box yMin] < $y_high} {
      incr intruders
      if {$intruders <= 5} {
        puts "floorplan:   [[lindex $cell 0] getName] lies within $halo um of [$inst getName]"
      }
    }
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] > $x_low && [$row_box xMin] < $x_high && [$row_box yMax] > $y_low && [$row_box yMin] < $y_high} {
      incr rows_inside
    }
  }
}
item "keep-outs" [format "%d macros, %d cells and %d rows within %.1f um" [llength [concat $macros $blocks]] \
  $intruders $rows_inside $halo] [expr {[llength [concat $macros $blocks]] > 0 && $intruders == 0 && $rows_inside == 0}]

# Pin sides
if {$level eq "kmb_top"} {
  set sides {ingest_* west ahb_* west irq west core_clk west fabric_clk west core_rst_n west fabric_rst_n west
    scan_* west test_mode west egress_* east}
} else {
  set sides {bcast_* west stat_join_done west core_clk west core_rst_n west part_index* west scan_* west test_mode west
    pair_* east stat_backlog* east}
}
set misplaced 0
set pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set want ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set want $side
      break
    }
  }
  set box [$bterm getBBox]
  if {[$box xMin] <= [$die xMin]} {
    set edge west
  } elseif {[$box xMax] >= [$die xMax]} {
    set edge east
  } elseif {[$box yMin] <= [$die yMin]} {
    set edge south
  } elseif {[$box yMax] >= [$die yMax]} {
    set edge north
  } else {
    set edge inside
  }
  incr pins
  if {$want eq "" || $edge ne $want} {
    incr misplaced
    if {$misplaced <= 5} {
      puts "floorplan:   pin $name is on the $edge edge, wanted [expr {$want eq "" ? "no pin" : $want}]"
    }
  }
}
item "pin sides" "$pins pins, $misplaced misplaced" [expr {$pins > 0 && $misplaced == 0}]

# SRAM orientation: the pin edge faces the logic that the SRAM serves
if {$level eq "kmb_top"} {
  set facing {* east}
} else {
  set facing {*list* east *fifo* west}
}
set wrong 0
foreach inst $macros {
  set want ""
  foreach {pattern side} $facing {
    if {[string match $pattern [$inst getName]]} {
      set want $side
      break
    }
  }
  set box [$inst getBBox]
  set sum 0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[lsearch {SIGNAL CLOCK} [[$iterm getMTerm] getSigType]] < 0 || [llength [$iterm getGeometries]] == 0} continue
    set pin_box [$iterm getBBox]
    set sum [expr {$sum + ([$pin_box xMin] + [$pin_box xMax]) / 2}]
    incr count
  }
  if {$count == 0} {
    error "no signal pins on [$inst getName]"
  }
  set pin_x [expr {$sum / $count}]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set side [expr {$pin_x > $centre ? "east" : "west"}]
  if {$side ne $want} {
    incr wrong
    puts "floorplan:   [$inst getName] ([$inst getOrient]) has its pins $side, wanted $want"
  }
}
item "SRAM orientation" "[llength $macros] SRAMs, $wrong facing away" [expr {[llength $macros] > 0 && $wrong == 0}]

# Outline and partition column at the top
if {$level eq "kmb_top"} {
  set ratio [expr {double([$die dy]) / [$die dx]}]
  item "outline" [format "%.3f x %.3f um, height %.4f times the width" [um [$die dx]] [um [$die dy]] $ratio] \
    [expr {abs($ratio - 2.0) < 0.002}]
  set stack [lsort -integer -index 1 [lmap inst $blocks { list $inst [[$inst getBBox] yMin] }]]
  set widest 0.0
  set orients {}
  for {set index 0} {$index < [llength $stack]} {incr index} {
    set inst [lindex $stack $index 0]
    lappend orients [$inst getOrient]
    if {$index > 0} {
      set below [[lindex $stack $index-1 0] getBBox]
      set widest [expr {max($widest, [um [expr {[[$inst getBBox] yMin] - [$below yMax]}]])}]
    }
  }
  item "partition channels" [format "%d partitions, widest channel %.3f um" [llength $blocks] $widest] \
    [expr {[llength $blocks] == 4 && $widest <= $channel_limit}]
  item "partition orientation" "[lsort -unique $orients]" [expr {[llength [lsort -unique $orients]] == 1}]
} else {
  puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" [um [$die dx]] [um [$die dy]] [um [$core dx]] [um [$core dy]]]
}

# Chains: trace each scan output back to its scan input
proc driver_of {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return ""
}

# Clock port of a flop, through buffers, inverters and clock gates
proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return none
    }
    if {[lindex $driver 0] eq "port"} {
      return [lindex $driver 1]
    }
    set gate [[lindex $driver 1] getInst]
    switch -glob -- [[$gate getMaster] getName] {
      ICG* { set net [[$gate findITerm CLK] getNet] }
      BUF* - HB* - INV* - CKINV* { set net [[$gate findITerm A] getNet] }
      default { return none }
    }
  }
  return none
}

set complete 0
set mixed 0
set first_stage_ends 0
set chain_lengths {}
for {set chain 0} {$chain < 16} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL"} {
    error "no port scan_out\[$chain\]"
  }
  set want [expr {$chain == 15 && $level eq "kmb_top" ? "fabric_clk" : "core_clk"}]
  set net [$port getNet]
  set length 0
  set domains {}
  set last ""
  set state broken
  for {set step 0} {$step < 200000} {incr step} {
    set driver [driver_of $net]
    if {$driver eq ""} break
    if {[lindex $driver 0] eq "port"} {
      if {[lindex $driver 1] eq "scan_in\[$chain\]"} {
        set state complete
      }
      break
    }
    set iterm [lindex $driver 1]
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* $master] && $pin eq "QN"} {
      incr length
      if {$last eq ""} {
        set last [$inst getName]
      }
      lappend domains [clock_of $inst]
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_out\[(\d+)\]$} $pin -> inner]} {
      lappend domains core_clk
      set net [[$inst findITerm "scan_in\[$inner\]"] getNet]
    } else {
      set state "broken at $master [$inst getName]/$pin"
      break
    }
  }
  set domains [lsort -unique $domains]
  if {$state eq "complete"} {
    incr complete
  } else {
    puts "floorplan:   chain $chain is $state after $length flops"
  }
  if {$domains ne [list $want]} {
    incr mixed
    puts "floorplan:   chain $chain holds flops of $domains, wanted $want alone"
  }
  if {[string match *sync_stage1* $last]} {
    incr first_stage_ends
    puts "floorplan:   chain $chain ends on $last"
  }
  lappend chain_lengths $length
}
item "scan chains" "$complete of 16 complete, own flops [lindex [lsort -integer $chain_lengths] 0] to [lindex [lsort -integer $chain_lengths] end]" \
  [expr {$complete == 16}]
item "chain clock domains" "$mixed chains mixed or on the wrong clock" [expr {$mixed == 0}]
item "chain ends" "$first_stage_ends chains end on a synchronizer's first stage" [expr {$first_stage_ends == 0}]

# Routing layers: the flow's settings, the pins and the grid, and the
# signal wires once the level is routed
set highest 0
set settings 0
foreach path $flow_scripts {
  foreach line [split [read_text $path] \n] {
    if {[regexp {^\s*set_routing_layers\s} $line]} {
      incr settings
      foreach layer [regexp -all -inline {M(\d+)} $line] {
        if {[string is integer $layer]} {
          set highest [expr {max($highest, $layer)}]
        }
      }
    }
  }
}
if {$settings == 0} {
  error "no set_routing_layers in the flow's scripts"
}
proc layer_number {layer} {
  if {![regexp {^M(\d+)$} [$layer getName] -> number]} {
    return 0
  }
  return $number
}
set used 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set used [expr {max($used, [layer_number [$box getTechLayer]])}]
    }
  }
}
set wired 0
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL"} {
        set used [expr {max($used, [layer_number [$box getTechLayer]])}]
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr wired
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {![$shape isVia]} {
        set used [expr {max($used, [layer_number [$shape getTechLayer]])}]
      }
    }
  }
}
item "routing layers" "settings up to M$highest, pins, grid and $wired routed nets up to M$used, limit M$top_layer" \
  [expr {$highest <= $top_layer && $used <= $top_layer && $used > 0}]

# Threshold voltage mix, taps and fill left out
item "SLVT share" [format "%.2f%% of %d cell instances" [expr {100.0 * $slvt / $standard}] $standard] \
  [expr {double($slvt) / $standard <= $slvt_limit}]

# Spare cells: share of the standard-cell area, and reach. Every cell is
# counted at its centre against the nearest spare's centre, on a 1 um grid
# of spare places.
set share [expr {$spare_area / $cell_area}]
item "spare share" [format "%.2f%% (%.1f of %.1f um2)" [expr {100 * $share}] $spare_area $cell_area] \
  [expr {$share >= $spare_low && $share <= $spare_high}]
set places [dict create]
foreach spare $spares {
  dict set places [expr {round([lindex $spare 0])}],[expr {round([lindex $spare 1])}] 1
}
set points [lmap key [dict keys $places] { split $key , }]
set tiles [dict create]
foreach cell $cells {
  dict set tiles [expr {int([lindex $cell 1])}],[expr {int([lindex $cell 2])}] [lindex $cell 0]
}
set farthest 0.0
set farthest_cell ""
dict for {key inst} $tiles {
  lassign [split $key ,] x y
  set x [expr {$x + 0.5}]
  set y [expr {$y + 0.5}]
  set nearest 1e9
  foreach point $points {
    set distance [expr {hypot($x - [lindex $point 0], $y - [lindex $point 1])}]
    if {$distance < $nearest} {
      set nearest $distance
      if {$nearest < 5.0} break
    }
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_cell [$inst getName]
  }
}
# Each figure is within 1.2 um of the exact distance, from the two grids
item "spare reach" [format "%d spares, farthest cell %.1f um from a spare (%s)" [llength $spares] $farthest $farthest_cell] \
  [expr {[llength $spares] > 0 && $farthest + 1.2 <= $spare_reach}]

puts "$passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
