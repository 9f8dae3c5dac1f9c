# Netlist and parasitics of one level's database

set database $::env(TARGETS_DB)
set netlist $::env(TARGETS_NETLIST)
set spef $::env(TARGETS_SPEF)

# Read the database with the slow corner's cells
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $database
source $::env(RC_SETTINGS)
set_routing_layers -signal M2-M7 -clock M4-M7
puts "parasitics: read $database"

# Rename each net that bears a port's name but is not the port's net, so
# that the netlist and the parasitics give it the same name
set block [ord::get_db_block]
set renamed 0
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net ne "NULL" && $net ne [$bterm getNet]} {
    $net rename "inner_[regsub -all {[][]} [$bterm getName] _]"
    incr renamed
  }
}
puts "parasitics: renamed $renamed nets named after another net's port"

# Extract the routed wires, or estimate them from the global routes
# before detailed routing, or from the placement before global routing.
# Extraction refuses a layout with shorts, which then also falls back on
# the global routes.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
set source none
if {$routed > 0} {
  if {[catch {extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules} message]} {
    puts "parasitics: no extraction ($message)"
  } else {
    write_spef $spef
    set source extracted
  }
}
if {$source eq "none"} {
  if {[catch {estimate_parasitics -global_routing -spef_file $spef} message]} {
    puts "parasitics: no global routes ($message)"
    estimate_parasitics -placement -spef_file $spef
    set source estimated_placement
  } else {
    set source estimated_global_route
  }
}
puts "parasitics: $source, $routed nets with detailed wires, wrote $spef"

# Write the netlist that the parasitics name
write_verilog $netlist
puts "parasitics: wrote $netlist"
set file [open [file rootname $spef].source w]
puts $file $source
close $file
