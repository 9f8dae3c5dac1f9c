# Layout targets of one level

set level $::env(CHECK_LEVEL)
set database $::env(CHECK_DB)
set floorplan_log $::env(TARGETS_FLOORPLAN_LOG)
set drop_reports $::env(TARGETS_DROP_REPORTS)
set signoff_reports $::env(TARGETS_SIGNOFF_REPORTS)
set passed 0
set failed 0

# Print one item with its figure, its limit and the verdict
proc item {name figure limit ok} {
  global passed failed
  puts [format "layout: %-30s %s, limit %s: %s" $name $figure $limit [expr {$ok ? "PASS" : "FAIL"}]]
  if {$ok} {
    incr passed
  } else {
    incr failed
  }
}

proc note {text} {
  puts "layout:   $text"
}

proc dated {path} {
  return "$path of [clock format [file mtime $path] -format {%Y-%m-%d %H:%M:%S} -gmt 1] UTC"
}

proc read_text {path} {
  if {![file readable $path]} {
    error "cannot read $path"
  }
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# Limits of the specification
set pin_layers {M4 M6}
set own_drop_limit 1.0
set total_drop_limit 2.0

# Items that the floorplan check measures on the same database, each
# with its limit. A missing line fails here.
set floorplan [read_text $floorplan_log]
note "floorplan check [dated $floorplan_log]"
if {![regexp -line "^floorplan: $level from (\\S+)$" $floorplan -> checked_database] || $checked_database ne $database} {
  error "$floorplan_log is not the floorplan check of $database"
}
item "floorplan check finished" [expr {[regexp -line {^\d+ passed, \d+ failed$} $floorplan] ? "closing line found" : "no closing line"}] \
  "a closing line" [regexp -line {^\d+ passed, \d+ failed$} $floorplan]
set reused {
  "SLVT share" "25% of the cell instances"
  "spare share" "2 to 3% of the standard-cell area"
  "spare reach" "50 um from every cell"
}
if {$level eq "kmb_top"} {
  lappend reused "pin sides" "ingest, AHB-Lite and test west, egress east"
  lappend reused "partition channels" "10 um between partitions"
} else {
  lappend reused "pin sides" "broadcast and test west, pairs east"
  lappend reused "utilization at start" "58% of the core less the SRAMs, up to a point below"
}
foreach {name limit} $reused {
  if {[regexp -line "^floorplan: [string map {" " "\\s"} $name]\\s+(.*): (PASS|FAIL)$" $floorplan -> figure verdict]} {
    item $name [string trim $figure] $limit [expr {$verdict eq "PASS"}]
  } else {
    item $name "no line in the floorplan check" $limit 0
  }
}
if {$level eq "kmb_top" && [regexp -line {^floorplan: (utilization at start .*)$} $floorplan -> figure]} {
  note $figure
}

# Read the database, which the floorplan check must have read as it stands
if {[file mtime $database] > [file mtime $floorplan_log]} {
  error "$floorplan_log is older than $database"
}
read_db $database
set block [ord::get_db_block]
note "read [dated $database]"

# Pin layers: every signal pin on M4 or M6
set layers [dict create]
set pins 0
set wrong 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr pins
  set used {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend used [[$box getTechLayer] getName]
    }
  }
  set used [lsort -unique $used]
  foreach layer $used {
    dict incr layers $layer
  }
  if {[llength $used] == 0 || [llength [lmap layer $used { expr {$layer in $pin_layers ? [continue] : $layer} }]] > 0} {
    incr wrong
    if {$wrong <= 5} {
      note "pin [$bterm getName] is on [expr {[llength $used] ? [join $used {, }] : {no layer}}]"
    }
  }
}
set by_layer [join [lmap {layer count} $layers { format "%s %d" $layer $count }] ", "]
item "pin layers" "$pins pins ($by_layer), $wrong elsewhere" [join $pin_layers " or "] [expr {$pins > 0 && $wrong == 0}]

# Channels between the partitions: no standard cell stands in them
if {$level eq "kmb_top"} {
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "fakeram_256x128"} {
      lappend partitions [$inst getBBox]
    }
  }
  set partitions [lsort -command {apply {{a b} { expr {[$a yMin] - [$b yMin]} }}} $partitions]
  set channels {}
  for {set index 1} {$index < [llength $partitions]} {incr index} {
    set below [lindex $partitions $index-1]
    set above [lindex $partitions $index]
    lappend channels [list [expr {max([$below xMin], [$above xMin])}] [$below yMax] \
      [expr {min([$below xMax], [$above xMax])}] [$above yMin]]
  }
  set inside 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER} || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
    set box [$inst getBBox]
    foreach channel $channels {
      lassign $channel x_low y_low x_high y_high
      if {[$box xMax] > $x_low && [$box xMin] < $x_high && [$box yMax] > $y_low && [$box yMin] < $y_high} {
        incr inside
        if {$inside <= 5} {
          note "[$inst getName] ([$master getName]) stands in a channel between partitions"
        }
        break
      }
    }
  }
  item "plain channels" "[llength $channels] channels, $inside cells in them" "no cell" [expr {[llength $channels] == 3 && $inside == 0}]
}

# Static IR drop of each level's rails, from the flow's analysis of the
# placed level, and from sign-off's report where it holds one
proc rail_drops {path} {
  set text [read_text $path]
  set drops {}
  foreach rail {VDD VSS} {
    if {![regexp -line "^${rail}_ir_drop_pct (\[0-9.\]+)$" $text -> drop]} {
      error "no ${rail}_ir_drop_pct in $path"
    }
    dict set drops $rail $drop
  }
  return $drops
}
set totals [dict create VDD 0.0 VSS 0.0]
set levels {}
foreach {name path placed} $drop_reports {
  if {$name eq $level && [file mtime $database] < [file mtime $placed]} {
    error "$database is older than $placed, so it belongs to an earlier run of the flow"
  }
  if {[file mtime $path] < [file mtime $placed]} {
    error "$path is older than $placed, from which the flow takes it"
  }
  set drops [rail_drops $path]
  lappend levels $name
  note "$name drops from [dated $path]"
  dict for {rail drop} $drops {
    dict set totals $rail [expr {[dict get $totals $rail] + $drop}]
    if {$name eq $level} {
      item "$rail drop $name" [format "%.2f%%" $drop] [format "%.1f%%" $own_drop_limit] [expr {$drop <= $own_drop_limit}]
    }
  }
}
if {$level ni $levels} {
  error "no drop report of $level"
}
if {[llength $levels] > 1} {
  dict for {rail total} $totals {
    item "$rail drop summed" [format "%.2f%% over [join $levels { and }]" $total] \
      [format "%.1f%%" $total_drop_limit] [expr {$total <= $total_drop_limit}]
  }
}
foreach {name path} $signoff_reports {
  if {![file readable $path]} {
    note "no sign-off report $path"
    continue
  }
  if {[regexp {"ir_drop_pct":\s*([0-9.eE+-]+)} [read_text $path] -> drop]} {
    item "sign-off drop $name" [format "%.2f%% in [dated $path]" $drop] [format "%.1f%%" $own_drop_limit] [expr {$drop <= $own_drop_limit}]
  } else {
    note "sign-off's [dated $path] holds no IR-drop figure"
  }
}

puts "$passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
