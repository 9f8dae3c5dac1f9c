# Top level power grid

source flow/common/setup.tcl
open_step 1_floorplan
set_routing_layers -signal M2-M7 -clock M4-M7

# Connect the supplies of every cell, SRAM and partition
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# Upright M7 straps, in VDD and VSS pairs
set m7_width 0.544
set m7_spacing 0.48
set m7_pitch 8.64

proc define_grids {m7_offset} {
  global m7_width m7_spacing m7_pitch
  set_voltage_domain -name CORE -power VDD -ground VSS

  # Rails on M1 and M2, upright M5 and level M6 straps over the columns,
  # and upright M7 straps over the whole die, which carry the supply pins.
  # The M5 straps stand at half the partition's pitch: at 2.16 um the rails
  # beside the channels' mouths dropped just over 1%, at 1.08 um about 0.6%.
  define_pdn_grid -name core -voltage_domains CORE -pins M7
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(M5_PITCH) -offset 1.5
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.5
  add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  # Space the V6 cuts 78 nm apart, since pdngen's default array breaks the
  # kit's V6 spacing rule
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

  # Join each partition's M6 supply straps to the M7 straps above it. Keep
  # the columns' straps 1 um clear of the partitions' sides, as far as the
  # rows reach, since M5 and M6 straps that ran up to the edge shorted the
  # wires to the pair pins.
  define_pdn_grid -name partition -voltage_domains CORE -macro -cells kmb_join -grid_over_boundary -halo {1.0 0 1.0 0}
  add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.078 0.078}

  # Cross the SRAMs' M4 supply bars with M5 straps, tied to the M6 straps
  define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x128 -halo {0.2 0.2 0.2 0.2} -grid_over_boundary
  add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
  add_pdn_connect -grid sram -layers {M4 M5}
  add_pdn_connect -grid sram -layers {M5 M6}
}

# Sign-off's static analysis applies a hardened partition's whole power
# at the partition's centre: the current enters each of the partition's
# M6 supply straps where it crosses the centre line and flows along the
# strap to the nearest M7 straps. With the M7 pair 2.7 um off that line,
# 121 mA a partition dropped 10.5 mV (1.5%) there. So the VDD strap of one
# pair is put 0.512 um west of the line (its centre at the line less half
# a strap and half the gap). The generator lays each pair's VSS strap
# west of its VDD strap, so that VSS strap stands 1.536 um from the line;
# the stage centre_strap.tcl adds a VSS strap 0.512 um east of the line on
# the routed design. The grid generator places the first pair at an
# origin of its own, so a first grid at offset zero finds that origin, and
# the grid is then built again at the offset that places the VDD strap.
set block [ord::get_db_block]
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
set dbu [$block getDefUnits]
set centre [expr {[lindex $centres 0] / double($dbu)}]
set want_vdd_low [expr {$centre - ($m7_spacing / 2.0) - $m7_width}]

proc m7_vdd_lows {block} {
  set lows {}
  foreach swire [[$block findNet VDD] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M7"} {
        lappend lows [$wire xMin]
      }
    }
  }
  return [lsort -integer -unique $lows]
}

define_grids 0
pdngen -dont_add_pins
set origin [expr {[lindex [m7_vdd_lows $block] 0] / double($dbu)}]
pdngen -ripup
pdngen -reset
if {[llength [m7_vdd_lows $block]] != 0} {
  error "$level: the trial grid's M7 straps are still there"
}
set m7_offset [expr {fmod($want_vdd_low - $origin, $m7_pitch)}]
puts [format "$level: M7 pairs from %.3f um at zero offset; offset %.3f um centres a pair on x = %.3f um" $origin $m7_offset $centre]
define_grids $m7_offset
pdngen

# Check the pair on the centre line
set nearest [lindex [lsort -real [lmap low [m7_vdd_lows $block] {expr {abs($low / double($dbu) - $want_vdd_low)}}]] 0]
if {$nearest > 0.002} {
  error "$level: no VDD M7 strap starts at x = $want_vdd_low um; the nearest is $nearest um away"
}

save_step 2_pdn
