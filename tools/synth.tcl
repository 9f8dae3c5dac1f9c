# Synthesis of one level

# Read the settings from the environment
set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT_DIR)
set rtl_files $::env(SYNTH_RTL)
set sdc_file $::env(SYNTH_SDC)
set sdc_dir $::env(SYNTH_SDC_DIR)
set threads $::env(THREADS)
puts "synth: $top from [llength $rtl_files] files, $threads threads"
set_thread_count $threads

# Read the slow corner, standard cells first, the SRAM last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}

# Bar flops without a scan twin, falling-edge flops, scan flops and latches
set_dont_use $::env(SYNTH_DONT_USE)

# Tie every constant port with a cell of its own
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# Keep every register of the RTL, in its own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
read_rtl -top $top {*}$rtl_files
link_design $top
read_sdc -read_dir $sdc_dir $sdc_file

# Keep the clock gates and the revision B tie as instantiated
set kept [get_cells $::env(SYNTH_KEEP_CELLS)]
puts "synth: [llength $kept] kit cells kept"
set_dont_touch $kept

# Map
synthesize -effort high
report_results
report_self_check

# Write the netlist and reports
write_netlist $out_dir/synth.v
report_design_area > $out_dir/synth_area.rpt
report_cell_usage -flat > $out_dir/synth_cell_usage.rpt
report_checks -path_count 20 > $out_dir/synth_timing.rpt

# Count cells by kind and threshold voltage
set counts [dict create all 0 logic 0 buffer 0 inverter 0 tie 0 register 0 macro 0 clock_gate 0 LVT 0 RVT 0 SLVT 0]
set area [dict create all 0.0 logic 0.0 macro 0.0 SLVT 0.0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  set cell_area [get_property $cell area]
  dict incr counts all
  dict set area all [expr {[dict get $area all] + $cell_area}]
  if {[get_property $cell is_macro]} {
    dict incr counts macro
    dict set area macro [expr {[dict get $area macro] + $cell_area}]
    continue
  }
  switch -glob -- $master {
    *_ASAP7_75t_SL { dict incr counts SLVT; dict set area SLVT [expr {[dict get $area SLVT] + $cell_area}] }
    *_ASAP7_75t_L { dict incr counts LVT }
    *_ASAP7_75t_R { dict incr counts RVT }
  }
  if {[get_property $cell is_buffer]} {
    dict incr counts buffer
  } elseif {[get_property $cell is_inverter]} {
    dict incr counts inverter
  } elseif {[string match TIE* $master]} {
    dict incr counts tie
  } elseif {[string match ICG* $master]} {
    dict incr counts clock_gate
  } elseif {[string match *DFF* $master] || [string match SDF* $master]} {
    dict incr counts register
  } else {
    dict incr counts logic
    dict set area logic [expr {[dict get $area logic] + $cell_area}]
  }
}
set standard [expr {[dict get $counts all] - [dict get $counts macro]}]
set standard_area [expr {[dict get $area all] - [dict get $area macro]}]
set file [open $out_dir/synth_cells.txt w]
puts $file "design $top"
puts $file "cells [dict get $counts all]"
puts $file "standard_cells $standard"
puts $file "macros [dict get $counts macro]"
puts $file "registers [dict get $counts register]"
puts $file "clock_gates [dict get $counts clock_gate]"
puts $file "buffers [dict get $counts buffer]"
puts $file "inverters [dict get $counts inverter]"
puts $file "ties [dict get $counts tie]"
puts $file "logic_cells [dict get $counts logic]"
puts $file "cells_without_buffers_and_ties [expr {$standard - [dict get $counts buffer] - [dict get $counts tie]}]"
puts $file "lvt_cells [dict get $counts LVT]"
puts $file "rvt_cells [dict get $counts RVT]"
puts $file "slvt_cells [dict get $counts SLVT]"
puts $file [format "slvt_share_pct %.2f" [expr {100.0 * [dict get $counts SLVT] / max(1, $standard)}]]
puts $file [format "standard_cell_area_um2 %.2f" $standard_area]
puts $file [format "macro_area_um2 %.2f" [dict get $area macro]]
close $file
puts "synth: [dict get $counts all] cells, $standard standard cells, [format %.1f $standard_area] um2"
