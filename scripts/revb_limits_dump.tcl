# Cells and connections of a routed database

set database $::env(LIMITS_DB)
set dump $::env(LIMITS_DUMP)

read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "revb_limits: $database holds no block"
}
puts "revb_limits: read $database"

# Write to a new file and rename it at the end, so that a failed run
# leaves no dump that looks whole
set file [open $dump.partial w]
puts $file "dump $database"
puts $file "block [$block getName] dbu [$block getDbUnitsPerMicron]"

# Masters and their signal pins
set masters 0
set mterms 0
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    puts $file "master [$master getName] [expr {[$master isBlock] ? "block" : "cell"}]"
    incr masters
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      puts $file "mterm [$master getName] [$mterm getName] [$mterm getIoType] [$mterm getSigType]"
      incr mterms
    }
  }
}

# Ports
set ports 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  puts $file "port [$bterm getName] [$bterm getIoType] [$net getName]"
  incr ports
}

# Instances with their place, then every connected signal pin
set insts 0
set pins 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  puts $file "inst [$inst getName] [$master getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]\
    [$inst getOrient] [$inst getPlacementStatus]"
  incr insts
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    puts $file "pin [$inst getName] [[$iterm getMTerm] getName] [$net getName]"
    incr pins
  }
}

puts $file "end masters $masters mterms $mterms ports $ports insts $insts pins $pins"
close $file
file rename -force $dump.partial $dump
puts "revb_limits: wrote $dump, $insts instances and $pins pins"
