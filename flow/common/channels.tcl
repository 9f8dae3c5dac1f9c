# Channels beside the SRAM pins

# Hold the channel beside each macro's pin edge to a low cell density
# while the cells are spread, so that the pins stay reachable. The
# legalizer takes every blockage as full, so the blockages are removed
# again before it runs. Returns the blockages.
proc add_pin_channels {block width density} {
  set blockages {}
  set width_dbu [ord::microns_to_dbu $width]
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]

    # Find the pin edge from the signal pins' mean position
    set sum 0
    set count 0
    foreach iterm [$macro getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set pin_box [$iterm getBBox]
      incr sum [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      incr count
    }
    if {$sum / $count > ([$box xMin] + [$box xMax]) / 2} {
      set channel [list [$box xMax] [$box yMin] [expr {[$box xMax] + $width_dbu}] [$box yMax]]
    } else {
      set channel [list [expr {[$box xMin] - $width_dbu}] [$box yMin] [$box xMin] [$box yMax]]
    }
    set blockage [odb::dbBlockage_create $block {*}$channel]
    $blockage setMaxDensity $density
    lappend blockages $blockage
  }
  return $blockages
}

# Remove the channel blockages
proc remove_pin_channels {blockages} {
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
}

# Hold the channel beside each macro's pin edge to cell densities that
# rise from the channel's mouth to its closed end, one per equal segment
# in the order given. A macro against the core's south edge has its mouth
# at the top, any other at the bottom. The pins' wires gather toward the
# mouth, so the closed end has room for cells. Returns the blockages.
proc add_graded_pin_channels {block width densities} {
  set blockages {}
  set width_dbu [ord::microns_to_dbu $width]
  set core [$block getCoreArea]
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]

    # Find the pin edge from the signal pins' mean position
    set sum 0
    set count 0
    foreach iterm [$macro getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set pin_box [$iterm getBBox]
      incr sum [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      incr count
    }
    if {$sum / $count > ([$box xMin] + [$box xMax]) / 2} {
      set x_low [$box xMax]
      set x_high [expr {[$box xMax] + $width_dbu}]
    } else {
      set x_low [expr {[$box xMin] - $width_dbu}]
      set x_high [$box xMin]
    }

    # Cut the channel into segments from the mouth on
    set south [expr {[$box yMin] - [$core yMin] < [$core yMax] - [$box yMax]}]
    set segments [llength $densities]
    set length [expr {[$box yMax] - [$box yMin]}]
    for {set index 0} {$index < $segments} {incr index} {
      set near [expr {[$box yMin] + $length * $index / $segments}]
      set far [expr {[$box yMin] + $length * ($index + 1) / $segments}]
      set density [lindex $densities [expr {$south ? $segments - 1 - $index : $index}]]
      set blockage [odb::dbBlockage_create $block $x_low $near $x_high $far]
      $blockage setMaxDensity $density
      lappend blockages $blockage
    }
  }
  return $blockages
}
