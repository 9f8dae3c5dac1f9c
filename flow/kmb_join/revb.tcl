# Join partition revision B metal change

source flow/common/setup.tcl
source flow/common/report_placed.tcl

# Start from revision A's routed database. Every cell stays where it is:
# only the enable net of the window decode moves from its tie-low cell to
# the nearest spare tie-high cell.
read_libraries
read_db $::env(REVB_FROM)
layout_settings
set block [ord::get_db_block]

# Find the kept tie-low cell and its net
set tie ""
foreach inst [$block getInsts] {
  if {[string match *u_revb_tie* [$inst getName]] && [[$inst getMaster] getName] eq "TIELOx1_ASAP7_75t_R"} {
    if {$tie ne ""} {
      error "more than one revision B tie cell"
    }
    set tie $inst
  }
}
if {$tie eq ""} {
  error "no revision B tie cell"
}
set enable [[$tie findITerm L] getNet]
if {$enable eq "NULL"} {
  error "the revision B tie cell drives no net"
}
set readers 0
foreach iterm [$enable getITerms] {
  if {[$iterm isInputSignal]} {
    incr readers
  }
}
set tie_box [$tie getBBox]
set tie_x [expr {([$tie_box xMin] + [$tie_box xMax]) / 2}]
set tie_y [expr {([$tie_box yMin] + [$tie_box yMax]) / 2}]
puts [format "$level: [$tie getName] drives [$enable getName], %d readers, at %.2f %.2f" $readers \
  [ord::dbu_to_microns $tie_x] [ord::dbu_to_microns $tie_y]]

# Take the nearest spare tie-high cell whose output is free
set spare ""
set spare_distance 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne "TIEHIx1_ASAP7_75t_R"} continue
  if {[[$inst findITerm H] getNet] ne "NULL"} continue
  set box [$inst getBBox]
  set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $tie_x) + abs(([$box yMin] + [$box yMax]) / 2 - $tie_y)}]
  if {$spare eq "" || $distance < $spare_distance} {
    set spare $inst
    set spare_distance $distance
  }
}
if {$spare eq ""} {
  error "no free spare tie-high cell"
}
puts [format "$level: spare [$spare getName] is %.2f um away" [ord::dbu_to_microns $spare_distance]]

# Move the net to the spare and route it again
global_route -start_incremental

# The cells and the net are dont_touch, so lift that for the
# reconnection alone
set net_kept [$enable isDoNotTouch]
$enable setDoNotTouch 0
$tie setDoNotTouch 0
$spare setDoNotTouch 0
[$tie findITerm L] disconnect
[$spare findITerm H] connect $enable
$tie setDoNotTouch 1
$spare setDoNotTouch 1
$enable setDoNotTouch $net_kept
set wire [$enable getWire]
if {$wire ne "NULL"} {
  odb::dbWire_destroy $wire
}
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 \
  -output_drc $build_dir/route_drc.rpt -verbose 1

# Count the router's markers that are left
if {![file exists $build_dir/route_drc.rpt]} {
  error "the router left no report of its markers"
}
set file [open $build_dir/route_drc.rpt]
set text [read $file]
close $file
set markers [llength [regexp -all -inline -line {^\s*violation type:} $text]]
if {$markers == 0 && [string trim $text] ne ""} {
  error "the router's report of markers has lines that are not understood"
}
if {$markers > 0} {
  error "$markers router markers are left"
}

# Record the change for the spare-cell map
set report [open $build_dir/revb_changes.txt w]
puts $report "net [$enable getName] readers $readers"
puts $report "released [$tie getName] [[$tie getMaster] getName]"
puts $report [format "used [$spare getName] [[$spare getMaster] getName] at %.3f %.3f" \
  [ord::dbu_to_microns [[$spare getBBox] xMin]] [ord::dbu_to_microns [[$spare getBBox] yMin]]]
close $report

save_step 6_final
write_def $build_dir/final.def
write_verilog $build_dir/final.v
