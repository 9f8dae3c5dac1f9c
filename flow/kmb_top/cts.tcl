# Top level clock tree

source flow/common/setup.tcl
source flow/common/clock.tcl
source flow/common/report_placed.tcl
source flow/kmb_top/procs.tcl
open_step_corners 3_place {slow fast}
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
clock_wire_settings

# Free every cell of its region now that the cells are placed. The tree
# builder's buffers belong to no region and were kept out of the egress
# block, so that its leaves ran 60 to 80 um and its registers were
# clocked up to 200 ps after the rest.
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Take the run SRAMs' clock pins off core_clk while the tree is built, so
# that they get no macro tree of their own. The partitions stay on it:
# the tree builder reads their insertion delay from their views and
# clocks their pins that much earlier than the top's registers.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "SRAM [$inst getName] has no connected clock pin"
  }
  $iterm disconnect
  lappend srams $iterm
}
puts "$level: [llength $srams] SRAM clock pins detached"

# Build both clocks' trees of large buffers, skew bounded so that the port
# registers stay close to the mean arrival that the port budgets count from.
# A bound of 50 ps on the register pins' slew, which serves the partition,
# spread the top's registers over 527 ps, so the top keeps the tree
# builder's own aim.
set tree_buffers {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
build_clock_tree BUFx12f_ASAP7_75t_L $tree_buffers $::env(CTS_MAX_SKEW) $::env(CTS_SINK_SLEW) $::env(CTS_CLUSTER_DIAMETER)

# Hang the SRAMs on the register tree and even it out again
attach_macro_clocks $srams [$block findNet core_clk]
even_clock_tree $::env(CTS_MAX_SKEW)
global_connect

save_step 4_1_tree
