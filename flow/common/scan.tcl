# Scan flops and chains by database edits

# Find the net of the scan enable port
proc get_scan_enable {block} {
  set net [[$block findBTerm scan_en] getNet]
  if {$net eq "NULL"} {
    error "scan_en drives nothing"
  }
  return $net
}

# Replace each flop by the scan flop of the same size and threshold, with
# its test enable on scan_en. Flops named by skip_patterns stay as they are.
proc scan_replace_flops {block scan_enable skip_patterns} {
  set db [ord::get_db]
  set replaced 0
  set skipped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    set name [$inst getName]
    if {![string match *DFF* $master_name] || [string match SDF* $master_name]} continue
    if {[lsearch -glob $skip_patterns $name] >= 0} {
      incr skipped
      continue
    }
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> size flavour]} {
      error "$name ($master_name) has no scan flop to take its place"
    }
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
      error "no scan flop SDFHx${size}_ASAP7_75t_$flavour for $name"
    }
    foreach pin {CLK D QN} {
      set nets($pin) [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    foreach pin {CLK D QN} {
      if {$nets($pin) ne "NULL"} {
        [$scan findITerm $pin] connect $nets($pin)
      }
    }
    [$scan findITerm SE] connect $scan_enable
    incr replaced
  }
  puts "scan: $replaced flops replaced by scan flops, $skipped left out"
  return $replaced
}

# Scan flops whose scan input or enable is on no net, spares aside
proc unstitched_scan_flops {block} {
  set names {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    if {[[$inst findITerm SI] getNet] eq "NULL" || [[$inst findITerm SE] getNet] eq "NULL"} {
      lappend names [$inst getName]
    }
  }
  return $names
}

# Follow a clock pin back through gates, buffers and inverters to its port
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    switch -glob -- [[$inst getMaster] getName] {
      ICG* { set input CLK }
      BUF* - HB* - INV* - CKINV* { set input A }
      default { return "" }
    }
    set net [[$inst findITerm $input] getNet]
  }
  return ""
}

# Net on a port, made if the port has none
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# Drive an output port from a net, removing the tie cell that held it
proc drive_port {block name net} {
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    foreach pin [$old getITerms] {
      set inst [$pin getInst]
      if {[string match TIE* [[$inst getMaster] getName]] && [llength [$old getITerms]] == 1} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  $bterm connect $net
}

# Stitch the scan flops of each clock into that clock's chains by location.
# chains_by_clock maps a clock port to its chain numbers. Each chain takes
# a vertical strip of the placed flops, in near-equal counts, and runs
# through it from south to north. No chain ends on a flop named by
# avoid_last. ASAP7's scan flop has only QN, so every stage inverts: the
# chain file gives each flop's place, so that a shift test can predict
# scan_out[c], which is scan_in[c] inverted when the chain is odd.
proc scan_stitch {block chains_by_clock avoid_last chain_file} {
  set flops [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    if {[$inst isDoNotTouch]} continue
    set clock [clock_root [$inst findITerm CLK]]
    if {$clock eq ""} continue
    if {![dict exists $chains_by_clock $clock]} {
      error "scan flop [$inst getName] is clocked by $clock, which has no chains"
    }
    set box [$inst getBBox]
    dict lappend flops $clock [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  set report [open $chain_file w]
  dict for {clock chains} $chains_by_clock {
    if {![dict exists $flops $clock]} {
      error "no scan flops on clock $clock"
    }
    set members [lsort -integer -index 1 [dict get $flops $clock]]
    set total [llength $members]
    set count [llength $chains]
    set start 0
    for {set index 0} {$index < $count} {incr index} {
      set chain [lindex $chains $index]
      set end [expr {($index + 1) * $total / $count}]
      set strip [lsort -integer -index 2 [lrange $members $start [expr {$end - 1}]]]
      set start $end
      if {[llength $strip] == 0} {
        error "chain $chain on $clock has no flops"
      }

      # Move a flop that must not end the chain one place up
      set last [lindex $strip end 0]
      if {[lsearch -glob $avoid_last [$last getName]] >= 0 && [llength $strip] > 1} {
        set strip [linsert [lrange $strip 0 end-2] end [lindex $strip end] [lindex $strip end-1]]
      }

      # Connect scan_in, each QN to the next SI, and the last QN to scan_out
      set net [port_net $block "scan_in\[$chain\]"]
      set position 0
      puts $report "chain $chain clock $clock length [llength $strip]"
      foreach member $strip {
        set inst [lindex $member 0]
        [$inst findITerm SI] connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block "scan_chain_${chain}_$position"]
          $output connect $net
        }
        puts $report "  $position [$inst getName]"
        incr position
      }
      drive_port $block "scan_out\[$chain\]" $net
      puts "scan: chain $chain on $clock, [llength $strip] flops"
    }
  }
  close $report
}
