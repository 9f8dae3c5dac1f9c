# Top level revision B metal change

source flow/common/setup.tcl
source flow/common/clock.tcl
source flow/common/scan.tcl

# Start from revision A's routed database. The sticky overflow status is
# built from spare cells already placed: three flops and four gates in a
# core cluster, four flops and ten cells in the fabric cluster beside
# kmb_regs. Only wires and vias change.
read_libraries
read_db $::env(REVB_FROM)
layout_settings
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

set taken {}
set touched {}
set used {}

# Centre of an instance
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# A spare is free while every output is unconnected and every input sits
# on one of its cluster's tie nets
proc spare_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      return 0
    }
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK" && ($net eq "NULL" || ![string match spare_*_low* [$net getName]])} {
      return 0
    }
  }
  return 1
}

# Clusters whose spare flops sit on an ungated leaf of the clock
proc clusters_on {block clock} {
  set tree [ungated_tree_nets [[$block findBTerm $clock] getNet]]
  set clusters {}
  foreach inst [$block getInsts] {
    if {![regexp {^spare_([0-9]+)_[0-9]+$} [$inst getName] -> cluster]} continue
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    if {[lsearch -exact $tree [[$inst findITerm CLK] getNet]] >= 0} {
      lappend clusters $cluster
    }
  }
  return [lsort -unique -integer $clusters]
}

# Count the free spares of a cluster by master
proc cluster_stock {block cluster} {
  set stock [dict create]
  foreach inst [$block getInsts] {
    if {[string match "spare_${cluster}_*" [$inst getName]] && [spare_free $inst]} {
      dict incr stock [[$inst getMaster] getName]
    }
  }
  return $stock
}

# Take a free spare of a master from a cluster
proc take_spare {block cluster master} {
  global taken used
  foreach inst [$block getInsts] {
    if {![string match "spare_${cluster}_*" [$inst getName]] || [[$inst getMaster] getName] ne $master} continue
    if {[lsearch -exact $taken [$inst getName]] >= 0 || ![spare_free $inst]} continue
    lappend taken [$inst getName]
    lappend used $inst
    return $inst
  }
  error "cluster $cluster has no free $master"
}

# Move one pin to a net, with dont_touch lifted for the change alone
proc hook {inst pin net} {
  global touched
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set inst_kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    set old_kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_kept
    lappend touched $old
  }
  set net_kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_kept
  $inst setDoNotTouch $inst_kept
  lappend touched $net
}

proc new_net {block name} {
  if {[$block findNet $name] ne "NULL"} {
    error "net $name exists already"
  }
  return [odb::dbNet_create $block $name]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The net of a buffer tree, from its root through buffers alone, whose
# driver lies nearest a point
proc nearest_copy {root point} {
  set nets [list $root]
  set best $root
  set best_distance ""
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set driver [driver_of $net]
    if {$driver ne ""} {
      set gap [distance [centre [$driver getInst]] $point]
      if {$best_distance eq "" || $gap < $best_distance} {
        set best $net
        set best_distance $gap
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
      foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      }
    }
  }
  return $best
}

# The instance whose name matches a pattern, and only one
proc only_inst {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] instances match $pattern"
  }
  return [lindex $found 0]
}

# A scan flop of the clock near a point whose scan input comes, through
# buffers at most, from a scan flop of the same clock: the chain link to
# open for the new flops
proc chain_link {block clock point} {
  global taken
  set best ""
  set best_distance ""
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    if {[clock_root [$inst findITerm CLK]] ne $clock} continue
    set net [[$inst findITerm SI] getNet]
    if {$net eq "NULL"} continue
    for {set depth 0} {$depth < 8} {incr depth} {
      set driver [driver_of $net]
      if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]] &&
          ![string match HB* [[[$driver getInst] getMaster] getName]]} break
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$driver eq "" || ![string match SDF* [[[$driver getInst] getMaster] getName]]} continue
    if {[clock_root [[$driver getInst] findITerm CLK]] ne $clock} continue
    set gap [distance [centre $inst] $point]
    if {$best eq "" || $gap < $best_distance} {
      set best $inst
      set best_distance $gap
    }
  }
  if {$best eq ""} {
    error "no chain link of $clock"
  }
  return $best
}

# Pick the clusters: the fabric one beside kmb_regs, and the core one
# nearest the overflow net's driver, each on an ungated leaf
set overflow [$block findNet u_front.u_ingest.overflow_event]
set write_strobe [$block findNet u_regs.status_write_strobe]
set read_select [$block findNet u_regs.status_read_select]
foreach net [list $overflow $write_strobe $read_select] {
  if {$net eq "NULL"} {
    error "a kept net of revision A is missing"
  }
}
set overflow_point [centre [[driver_of $overflow] getInst]]
set regs_point [centre [[driver_of $write_strobe] getInst]]

proc pick_cluster {block clock point needs} {
  set best ""
  set best_distance ""
  foreach cluster [clusters_on $block $clock] {
    set stock [cluster_stock $block $cluster]
    set enough 1
    dict for {master count} $needs {
      if {![dict exists $stock $master] || [dict get $stock $master] < $count} {
        set enough 0
      }
    }
    if {!$enough} continue
    set gap [distance [centre [$block findInst spare_${cluster}_0]] $point]
    if {$best eq "" || $gap < $best_distance} {
      set best $cluster
      set best_distance $gap
    }
  }
  if {$best eq ""} {
    error "no spare cluster on $clock has [dict keys $needs]"
  }
  return $best
}

set flop SDFHx1_ASAP7_75t_R
set core_cluster [pick_cluster $block core_clk $overflow_point \
  [dict create $flop 3 NOR2x1_ASAP7_75t_R 1 OAI21x1_ASAP7_75t_R 1 INVx2_ASAP7_75t_R 1 BUFx4_ASAP7_75t_R 1 \
    BUFx2_ASAP7_75t_R 1]]
set fabric_cluster [pick_cluster $block fabric_clk $regs_point \
  [dict create $flop 4 NAND2x1_ASAP7_75t_R 4 AOI21x1_ASAP7_75t_R 2 INVx2_ASAP7_75t_R 2 BUFx2_ASAP7_75t_R 1 \
    BUFx4_ASAP7_75t_R 1]]
puts "$level: core cluster $core_cluster, fabric cluster $fabric_cluster"
set core_point [centre [$block findInst spare_${core_cluster}_0]]
set fabric_point [centre [$block findInst spare_${fabric_cluster}_0]]

# Revision A nets that the change reads or breaks
set core_reset [nearest_copy [[[only_inst $block {^u_reset_sync\.g_copy\\?\[0\\?\]\.u_bypass$}] findITerm Y] getNet] $core_point]
set fabric_reset [nearest_copy [[$block findBTerm fabric_rst_n] getNet] $fabric_point]
set write_data [[$block findBTerm ahb_hwdata\[3\]] getNet]
if {[llength [$write_data getITerms]]} {
  error "ahb_hwdata\[3\] already has a load"
}
set read_buffer [[driver_of [[$block findBTerm ahb_hrdata\[3\]] getNet]] getInst]
set read_bit [[$read_buffer findITerm A] getNet]
set irq_flop [only_inst $block {^u_regs\.irq\$.*}]
set irq_next [[$irq_flop findITerm D] getNet]
puts "$level: core reset [$core_reset getName], fabric reset [$fabric_reset getName], read bit [$read_bit getName], irq next [$irq_next getName]"

# Scan enables and chain links of each domain
set core_link [chain_link $block core_clk $core_point]
set fabric_link [chain_link $block fabric_clk $fabric_point]
set core_scan_enable [[$core_link findITerm SE] getNet]
set fabric_scan_enable [[$fabric_link findITerm SE] getNet]
puts "$level: core chain opens before [$core_link getName], fabric chain before [$fabric_link getName]"

global_route -start_incremental

# Core side: the request flop, set by an overflow and cleared by the
# synchronized acknowledge. Spare flops have only QN, so each flop's
# output is the inverse of what it holds.
set request [take_spare $block $core_cluster $flop]
set acknowledge_sync1 [take_spare $block $core_cluster $flop]
set acknowledge_sync2 [take_spare $block $core_cluster $flop]
set request_hold [take_spare $block $core_cluster NOR2x1_ASAP7_75t_R]
set request_next_gate [take_spare $block $core_cluster OAI21x1_ASAP7_75t_R]
set request_next_inverter [take_spare $block $core_cluster INVx2_ASAP7_75t_R]
set request_driver [take_spare $block $core_cluster BUFx4_ASAP7_75t_R]

set request_n [new_net $block revb_overflow_request_n]
set acknowledge_sync1_n [new_net $block revb_overflow_acknowledge_sync1_n]
set acknowledge_core [new_net $block revb_overflow_acknowledge_core]
set request_held [new_net $block revb_overflow_request_held]
set request_next_n [new_net $block revb_overflow_request_next_n]
set request_next [new_net $block revb_overflow_request_next]
set request_out [new_net $block revb_overflow_request_out]

hook $request QN $request_n
hook $request_hold A $request_n
hook $request_hold B $acknowledge_core
hook $request_hold Y $request_held
hook $request_next_gate A1 $overflow
hook $request_next_gate A2 $request_held
hook $request_next_gate B $core_reset
hook $request_next_gate Y $request_next_n
hook $request_next_inverter A $request_next_n
hook $request_next_inverter Y $request_next
hook $request D $request_next
hook $acknowledge_sync1 QN $acknowledge_sync1_n
hook $acknowledge_sync2 D $acknowledge_sync1_n
hook $acknowledge_sync2 QN $acknowledge_core

# Drive each crossing wire from a spare buffer, since the clusters can
# stand some 200 um apart, where a spare flop's own output broke the slew
# limit (377 ps against 320 at SS)
hook $request_driver A $request_n
hook $request_driver Y $request_out

# Fabric side: two synchronizer stages, the acknowledge flop and the
# sticky bit, which holds its inverse
set request_sync1 [take_spare $block $fabric_cluster $flop]
set request_sync2 [take_spare $block $fabric_cluster $flop]
set acknowledge [take_spare $block $fabric_cluster $flop]
set sticky [take_spare $block $fabric_cluster $flop]
set write_buffer [take_spare $block $fabric_cluster BUFx2_ASAP7_75t_R]
set keep_gate [take_spare $block $fabric_cluster NAND2x1_ASAP7_75t_R]
set hold_gate [take_spare $block $fabric_cluster NAND2x1_ASAP7_75t_R]
set set_gate [take_spare $block $fabric_cluster NAND2x1_ASAP7_75t_R]
set next_gate [take_spare $block $fabric_cluster NAND2x1_ASAP7_75t_R]
set read_gate [take_spare $block $fabric_cluster AOI21x1_ASAP7_75t_R]
set read_inverter [take_spare $block $fabric_cluster INVx2_ASAP7_75t_R]
set irq_gate [take_spare $block $fabric_cluster AOI21x1_ASAP7_75t_R]
set irq_inverter [take_spare $block $fabric_cluster INVx2_ASAP7_75t_R]
set acknowledge_driver [take_spare $block $fabric_cluster BUFx4_ASAP7_75t_R]

set request_sync1_q [new_net $block revb_overflow_request_sync1]
set request_fabric_n [new_net $block revb_overflow_request_fabric_n]
set acknowledge_q [new_net $block revb_overflow_acknowledge]
set overflow_bit [new_net $block revb_status_overflow]
set write_data_buffered [new_net $block revb_hwdata3]
set keep_n [new_net $block revb_overflow_keep]
set hold_n [new_net $block revb_overflow_hold_n]
set overflow_set [new_net $block revb_overflow_set]
set overflow_next_n [new_net $block revb_status_overflow_next_n]
set read_n [new_net $block revb_hrdata3_n]
set read_out [new_net $block revb_hrdata3]
set irq_n [new_net $block revb_irq_next_n]
set irq_out [new_net $block revb_irq_next]
set acknowledge_out [new_net $block revb_overflow_acknowledge_out]

hook $request_sync1 D $request_out
hook $request_sync1 QN $request_sync1_q
hook $request_sync2 D $request_sync1_q
hook $request_sync2 QN $request_fabric_n
hook $acknowledge D $request_fabric_n
hook $acknowledge QN $acknowledge_q
hook $acknowledge_driver A $acknowledge_q
hook $acknowledge_driver Y $acknowledge_out
hook $acknowledge_sync1 D $acknowledge_out

# Keep the bit unless STATUS bit 3 is written with a one, and set it
# while the request is seen, in reset neither
hook $write_buffer A $write_data
hook $write_buffer Y $write_data_buffered
hook $keep_gate A $write_strobe
hook $keep_gate B $write_data_buffered
hook $keep_gate Y $keep_n
hook $hold_gate A $overflow_bit
hook $hold_gate B $keep_n
hook $hold_gate Y $hold_n
hook $set_gate A $request_fabric_n
hook $set_gate B $hold_n
hook $set_gate Y $overflow_set
hook $next_gate A $fabric_reset
hook $next_gate B $overflow_set
hook $next_gate Y $overflow_next_n
hook $sticky D $overflow_next_n
hook $sticky QN $overflow_bit

# OR the bit onto read data bit 3 ahead of its port buffer
hook $read_gate A1 $read_select
hook $read_gate A2 $overflow_bit
hook $read_gate B $read_bit
hook $read_gate Y $read_n
hook $read_inverter A $read_n
hook $read_inverter Y $read_out
hook $read_buffer A $read_out

# OR the bit's next value into irq's
hook $irq_gate A1 $fabric_reset
hook $irq_gate A2 $overflow_set
hook $irq_gate B $irq_next
hook $irq_gate Y $irq_n
hook $irq_inverter A $irq_n
hook $irq_inverter Y $irq_out
hook $irq_flop D $irq_out

# Join each domain's flops to its chain, in data order, so that the
# first synchronizer stage feeds the second alone
proc splice_chain {link scan_enable flops} {
  set before [[$link findITerm SI] getNet]
  foreach flop $flops {
    hook $flop SE $scan_enable
    hook $flop SI $before
    set before [[$flop findITerm QN] getNet]
  }
  hook $link SI $before
}
splice_chain $core_link $core_scan_enable [list $acknowledge_sync1 $acknowledge_sync2 $request]
# A spare buffer in the scan link from the second acknowledge stage to the
# request flop: the cluster's flops hang on different leaves of revision
# A's tree, and on the layout of commit b1f7610 that link missed hold at
# FF by 0.13 ps in sign-off, the request flop's leaf being the later
set scan_link_buffer [take_spare $block $core_cluster BUFx2_ASAP7_75t_R]
set scan_link [new_net $block revb_overflow_scan_link]
hook $scan_link_buffer A [[$acknowledge_sync2 findITerm QN] getNet]
hook $scan_link_buffer Y $scan_link
hook $request SI $scan_link
splice_chain $fabric_link $fabric_scan_enable [list $request_sync1 $request_sync2 $acknowledge $sticky]

# Write revision A's chain list with the new flops ahead of each link
set inserts [dict create \
  [$core_link getName] [list $acknowledge_sync1 $acknowledge_sync2 $request] \
  [$fabric_link getName] [list $request_sync1 $request_sync2 $acknowledge $sticky]]
set file [open $::env(REVB_CHAINS_FROM)]
set chains {}
foreach line [split [read $file] \n] {
  if {[regexp {^chain (\d+) clock (\S+) length \d+$} $line -> chain clock]} {
    lappend chains [list $chain $clock {}]
  } elseif {[regexp {^\s*\d+ (\S+)$} $line -> name]} {
    set plain [string map {\\ {}} $name]
    lassign [lindex $chains end] chain clock flops
    dict for {link flops_in} $inserts {
      if {[string map {\\ {}} $link] eq $plain} {
        foreach flop $flops_in {
          lappend flops [$flop getName]
        }
        dict unset inserts $link
      }
    }
    lappend flops $name
    lset chains end [list $chain $clock $flops]
  } elseif {[string trim $line] ne ""} {
    error "unparsed line in $::env(REVB_CHAINS_FROM): $line"
  }
}
close $file
if {[dict size $inserts]} {
  error "no chain holds [dict keys $inserts]"
}
set file [open $build_dir/scan_chains.txt w]
foreach entry $chains {
  lassign $entry chain clock flops
  puts $file "chain $chain clock $clock length [llength $flops]"
  set place 0
  foreach flop $flops {
    puts $file "  $place $flop"
    incr place
  }
}
close $file

# Route every changed net again
foreach net [lsort -unique $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -droute_end_iter $::env(ROUTE_ITERATIONS) -output_drc $build_dir/route_drc.rpt -verbose 1

# Record what revision B took, for the spare-cell map
set report [open $build_dir/revb_changes.txt w]
puts $report "clusters core $core_cluster fabric $fabric_cluster"
foreach inst $used {
  set box [$inst getBBox]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      lappend pins "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
    }
  }
  puts $report [format "used %s %s at %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] $pins]
}
puts $report "rewired [$read_buffer getName]/A [$irq_flop getName]/D [$core_link getName]/SI [$fabric_link getName]/SI"
puts $report "nets_rerouted [llength [lsort -unique $touched]]"
close $report
puts "$level: revision B took [llength $used] spare cells"

save_step 7_revb
