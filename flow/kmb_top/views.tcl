# Partition views for the top

set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
puts "views: kmb_join at $corner from $::env(PARTITION_DB)"

# Read the placed partition with this corner's cells alone
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(PARTITION_DB)

# Read constraints without driving cells, so that no arc carries the
# driver's delay into the top
read_sdc $::env(VIEW_SDC)
source $::env(RC_SETTINGS)
estimate_parasitics -placement

# Write the timing view of this corner, unless only the power is asked for
if {![info exists ::env(VIEW_LIB)] || $::env(VIEW_LIB)} {
  write_timing_model -library_name kmb_join_$corner -cell_name kmb_join $view_dir/kmb_join_$corner.lib
  puts "views: wrote kmb_join_$corner.lib"
}

# Record the partition's power at this corner, for the top's IR drop,
# with each SRAM at the specification's 6 mW in place of its view's figure
with_output_to_variable text { report_power }
if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> total] ||
    ![regexp -line {^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> macro]} {
  error "no total or macro figure in the power report"
}
set srams [llength [lmap inst [[ord::get_db_block] getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]]
set watts [expr {$total - $macro + 0.006 * $srams}]
set power_file [expr {[info exists ::env(VIEW_POWER)] ? $::env(VIEW_POWER) : "$view_dir/kmb_join_${corner}_power.txt"}]
set file [open $power_file w]
puts $file "total_w $watts"
close $file
puts "views: kmb_join takes $watts W at $corner"

# Write the abstract once, every layer of the partition closed
if {$::env(VIEW_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
  puts "views: wrote [file tail $::env(VIEW_LEF)]"
}
