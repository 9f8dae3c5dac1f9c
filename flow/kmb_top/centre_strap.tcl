# Top level: a VSS strap on M7 beside the partitions' centre line, added
# to the routed design.
#
# Sign-off's static analysis applies each partition's power where the
# partition's M6 supply straps cross its centre line, and the current runs
# along those straps to the nearest M7 strap of its net. The grid's VDD
# strap stands 0.512 um from the line, and sign-off read 0.51% of drop
# there, but the VSS strap of the same pair stands 1.536 um from it, on the
# far side of the VDD strap, and read 1.07% against 1%. This stage adds a
# VSS strap as the mirror image of that VDD strap about the line, 0.48 um
# from it as in a pair, with the same V6 vias as the old VSS strap on the
# same M6 straps and a supply pin of its own. The signal wires on M7 and V6
# within reach of it are taken up and routed again.

source flow/common/setup.tcl

read_db $build_dir/$::env(STRAP_FROM).odb
layout_settings
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set m7 [$tech findLayer M7]

# The partitions' centre line
set centres {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "kmb_join"} {
    set box [$inst getBBox]
    lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
if {[llength [lsort -unique $centres]] != 1} {
  error "$level: the partitions' centres lie at x = $centres dbu, not on one line"
}
set centre [lindex $centres 0]

# The M7 straps of a net, as {xMin yMin xMax yMax} in dbu
proc m7_straps {block net_name} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M7"} {
        lappend straps [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
  return $straps
}

# The VDD strap nearest the line, and the VSS strap of its pair
proc nearest_strap {straps x} {
  set best ""
  foreach strap $straps {
    set middle [expr {([lindex $strap 0] + [lindex $strap 2]) / 2}]
    if {$best eq "" || abs($middle - $x) < $best_distance} {
      set best $strap
      set best_distance [expr {abs($middle - $x)}]
    }
  }
  return $best
}
set vdd [nearest_strap [m7_straps $block VDD] $centre]
lassign $vdd vdd_low vdd_bottom vdd_high vdd_top
set vss_old [nearest_strap [m7_straps $block VSS] $centre]
set width [expr {$vdd_high - $vdd_low}]
set new_low [expr {2 * $centre - $vdd_high}]
set new_high [expr {$new_low + $width}]
set shift [expr {$new_low - [lindex $vss_old 0]}]
foreach strap [concat [m7_straps $block VDD] [m7_straps $block VSS]] {
  if {[lindex $strap 0] < $new_high && [lindex $strap 2] > $new_low} {
    error "$level: the new strap at x = [expr {$new_low / double($dbu)}] um meets an M7 strap at [expr {[lindex $strap 0] / double($dbu)}] um"
  }
}
puts [format "$level: VDD strap %.3f to %.3f um, VSS strap %.3f to %.3f um, centre line %.3f um; new VSS strap %.3f to %.3f um" \
  [expr {$vdd_low / double($dbu)}] [expr {$vdd_high / double($dbu)}] [expr {[lindex $vss_old 0] / double($dbu)}] \
  [expr {[lindex $vss_old 2] / double($dbu)}] [expr {$centre / double($dbu)}] [expr {$new_low / double($dbu)}] [expr {$new_high / double($dbu)}]]

# Signal nets with a wire, via or patch on M7 within reach of the new
# strap, or a via between M6 and M7 there
set reach [ord::microns_to_dbu 0.2]
set reach_low [expr {$new_low - $reach}]
set reach_high [expr {$new_high + $reach}]
proc in_reach {x} {
  global reach_low reach_high
  expr {$x >= $reach_low && $x <= $reach_high}
}
proc crosses_reach {x1 x2} {
  global reach_low reach_high
  expr {min($x1, $x2) <= $reach_high && max($x1, $x2) >= $reach_low}
}
set taken {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set layer ""
  set last ""
  set hit 0
  while {!$hit} {
    set op [$decoder next]
    if {$op == 12} break
    if {$op in {0 1 2 3}} {
      set layer [[$decoder getLayer] getName]
      set last ""
    } elseif {$op in {4 5}} {
      set x [lindex [$decoder getPoint] 0]
      if {$layer eq "M7" && ([in_reach $x] || ($last ne "" && [crosses_reach $last $x]))} {
        set hit 1
      }
      set last $x
    } elseif {$op in {6 7}} {
      set below $layer
      set layer [[$decoder getLayer] getName]
      if {$last ne "" && ($layer eq "M7" || $below eq "M7") && [in_reach $last]} {
        set hit 1
      }
    } elseif {$op == 8} {
      if {$layer eq "M7" && $last ne ""} {
        lassign [$decoder getRect] low_x low_y high_x high_y
        if {[crosses_reach [expr {$last + $low_x}] [expr {$last + $high_x}]]} {
          set hit 1
        }
      }
    }
  }
  if {$hit} {
    lappend taken $net
  }
}
puts "$level: [llength $taken] signal nets have wires on M7 within reach of the new strap"

global_route -start_incremental
foreach net $taken {
  odb::dbWire_destroy [$net getWire]
}

# The strap, its pin and its vias: each V6 via of the old VSS strap moved
# over by the same distance, where a VSS shape on M6 runs under the new one
set vss [$block findNet VSS]
set swire [lindex [$vss getSWires] 0]
odb::dbSBox_create $swire $m7 $new_low $vdd_bottom $new_high $vdd_top STRIPE
set port [lindex [$vss getBTerms] 0]
set pin [odb::dbBPin_create $port]
odb::dbBox_create $pin $m7 $new_low $vdd_bottom $new_high $vdd_top
$pin setPlacementStatus FIRM

# VSS shapes on M6 under the new strap: the top's straps that reach
# across it, and the partitions' supply pins, which run the partitions'
# whole width
set under {}
foreach wire [$swire getWires] {
  if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M6" && [$wire xMin] <= $new_low && [$wire xMax] >= $new_high} {
    lappend under [list [$wire yMin] [$wire yMax]]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "kmb_join"} {
    set box [$inst getBBox]
    if {[$box xMin] < $new_low && [$box xMax] > $new_high} {
      lappend under [list [$box yMin] [$box yMax]]
    }
  }
}
set vias 0
set skipped 0
foreach wire [$swire getWires] {
  if {![$wire isVia]} continue
  set via [$wire getBlockVia]
  if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M6"} continue
  if {[$wire xMin] < [lindex $vss_old 0] || [$wire xMax] > [lindex $vss_old 2]} continue
  set via_x [expr {([$wire xMin] + [$wire xMax]) / 2}]
  set via_y [expr {([$wire yMin] + [$wire yMax]) / 2}]
  set covered 0
  foreach span $under {
    if {[$wire yMin] >= [lindex $span 0] && [$wire yMax] <= [lindex $span 1]} {
      set covered 1
    }
  }
  if {!$covered} {
    incr skipped
    continue
  }
  odb::dbSBox_create $swire $via [expr {$via_x + $shift}] $via_y STRIPE
  incr vias
}
puts "$level: $vias V6 vias under the new strap, $skipped of the old strap's without VSS on M6 under the new one"
if {$vias == 0} {
  error "$level: no via joins the new strap to the M6 straps"
}

global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -droute_end_iter $::env(ROUTE_ITERATIONS) -output_drc $build_dir/route_drc.rpt -verbose 1

save_step $::env(STRAP_TO)
