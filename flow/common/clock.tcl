# Clock tree procedures

# Take the SRAMs' clock pins off their net, so that the tree builder does
# not give them a macro tree of their own. Returns the pins taken off.
proc detach_macro_clocks {block pin_name} {
  set detached {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "macro [$inst getName] has no connected pin $pin_name"
    }
    $iterm disconnect
    lappend detached $iterm
  }
  return $detached
}

# Nets of the ungated register tree below a clock net, following buffers
# and stopping at clock gates
proc ungated_tree_nets {net} {
  set nets [list $net]
  set found {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    lappend found $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isClocked]} continue
      set master [[$iterm getInst] getMaster]
      if {![string match BUF* [$master getName]]} continue
      foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      }
    }
  }
  return $found
}

# Leaf nets of the ungated register tree below a clock net, each with
# the buffer that drives it
proc ungated_leaves {root_net} {
  set leaves {}
  foreach net [ungated_tree_nets $root_net] {
    set driver ""
    set reaches_register 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set reaches_register 1
      }
    }
    if {$driver ne "" && $reaches_register} {
      lappend leaves [list $net $driver]
    }
  }
  if {![llength $leaves]} {
    error "no leaf net of the ungated tree below [$root_net getName]"
  }
  return $leaves
}

# The leaf of a list whose driver is nearest to a pin, and the distance
proc nearest_leaf {leaves iterm} {
  lassign [$iterm getAvgXY] ok pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net driver
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# Hang each detached SRAM clock pin on the ungated leaf net whose driver
# is nearest to it, so that the SRAMs are clocked with the registers
# around them. Returns the names of the nets used.
proc attach_macro_clocks {detached root_net} {
  set leaves [ungated_leaves $root_net]
  set used {}
  foreach iterm $detached {
    lassign [nearest_leaf $leaves $iterm] leaf distance
    set net [lindex $leaf 0]
    $iterm connect $net
    lappend used [$net getName]
    puts [format "clock: [[$iterm getInst] getName] on %s, driver %.1f um away" \
      [$net getName] [ord::dbu_to_microns $distance]]
  }
  return $used
}

# Give each detached SRAM clock pin a buffer of its own, of the same kind
# as the leaf buffers, fed from the net that feeds the nearest leaf's
# buffer. The SRAM's pin (25 fF) then loads no register leaf, and the
# SRAM is clocked one buffer below that net, as the registers of the leaf
# are. The buffer stands just off the SRAM's pin edge. Returns the new
# buffers' names.
proc attach_macro_clocks_buffered {detached root_net} {
  set block [ord::get_db_block]
  set leaves [ungated_leaves $root_net]
  set added {}
  foreach iterm $detached {
    lassign [nearest_leaf $leaves $iterm] leaf distance
    lassign $leaf leaf_net driver
    set feed ""
    foreach driver_iterm [$driver getITerms] {
      if {[$driver_iterm isInputSignal] && [$driver_iterm getNet] ne "NULL"} {
        set feed [$driver_iterm getNet]
      }
    }
    if {$feed eq ""} {
      error "leaf buffer [$driver getName] has no input net"
    }
    set sram [$iterm getInst]
    set name "[$sram getName]_clock_buffer"
    regsub -all {[^A-Za-z0-9_]} $name _ name
    set master [$driver getMaster]
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_out"]
    $net setSigType CLOCK
    set input ""
    set output ""
    foreach buffer_iterm [$buffer getITerms] {
      set type [[$buffer_iterm getMTerm] getSigType]
      if {$type in {POWER GROUND}} continue
      if {[$buffer_iterm isInputSignal]} {
        set input $buffer_iterm
      } elseif {[$buffer_iterm isOutputSignal]} {
        set output $buffer_iterm
      }
    }
    $input connect $feed
    $output connect $net
    $iterm connect $net

    # Off the pin edge, at the pin's height
    lassign [$iterm getAvgXY] ok pin_x pin_y
    set box [$sram getBBox]
    set gap [ord::microns_to_dbu 2.0]
    if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
      set x [expr {[$box xMin] - $gap - [$master getWidth]}]
    } else {
      set x [expr {[$box xMax] + $gap}]
    }
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED
    lappend added $name
    puts [format "clock: [$sram getName] on %s through %s, fed from %s, leaf driver %.1f um away" \
      [$net getName] $name [$feed getName] [ord::dbu_to_microns $distance]]
  }
  return $added
}

# Mean, earliest and latest clock arrival at the registers of a clock,
# the register farthest from the mean, and the earliest and latest SRAM
# clock pin, in ps, at one corner (the first if none is named). Where
# scan_en and the reset reach every register, as in a partition, every
# register is on a port path.
proc register_arrival_spread {clock {corner ""}} {
  set by_corner [::clock_arrival::sinks $clock]
  if {$corner eq ""} {
    set corner [lindex [dict keys $by_corner] 0]
  }
  set block [ord::get_db_block]
  set registers {}
  set macro_low 1e9
  set macro_high -1e9
  dict for {pin time} [dict get $by_corner $corner] {
    if {[[[$block findInst [get_full_name [$pin instance]]] getMaster] isBlock]} {
      set macro_low [expr {min($macro_low, $time)}]
      set macro_high [expr {max($macro_high, $time)}]
    } else {
      dict set registers $pin $time
    }
  }
  set mean [::clock_arrival::mean $registers]
  set worst 0.0
  set worst_pin ""
  set low 1e9
  set high -1e9
  dict for {pin time} $registers {
    set low [expr {min($low, $time)}]
    set high [expr {max($high, $time)}]
    if {abs($time - $mean) > $worst} {
      set worst [expr {abs($time - $mean)}]
      set worst_pin [get_full_name $pin]
    }
  }
  return [list $mean $low $high $worst $worst_pin $macro_low $macro_high]
}
