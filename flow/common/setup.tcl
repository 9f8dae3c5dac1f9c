# Common setup for the layout steps

set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)

# Load the place and route tool's hooks
if {[info exists ::env(PNR_HOOKS)]} {
  source $::env(PNR_HOOKS)
}

# Read the kit's abstracts
proc read_abstracts {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(SRAM_LEFS)] {
    read_lef $lef
  }
}

# Read the slow corner
proc read_libraries {} {
  foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
  }
}

# Read constraints, failing on any object that a constraint names and
# that the design does not have
proc read_constraints {file} {
  foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query strict_$query
    proc $query {args} [string map [list QUERY $query] {
      set found [uplevel 1 [list strict_QUERY {*}$args]]
      set caller [expr {[info level] > 1 ? [lindex [info level -1] 0] : "read_sdc"}]
      if {[llength $found] == 0 && [string match *read_sdc $caller]} {
        error "constraint matches nothing: QUERY $args"
      }
      return $found
    }]
  }
  set status [catch {read_sdc $file} message]
  foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query {}
    rename strict_$query $query
  }
  if {$status} {
    error $message
  }
}

# Set the wire values and the cells kept out of layout
proc layout_settings {} {
  source $::env(RC_SETTINGS)
  set_dont_use $::env(DONT_USE)
  set_routing_layers -signal M2-M6 -clock M4-M6
}

# Open the checkpoint of an earlier step
proc open_step {name} {
  read_libraries
  read_db $::build_dir/$name.odb
  read_constraints $::env(SDC_FILE)
  layout_settings
  puts "$::level: opened $name"
}

# Keep a checkpoint of this step
proc save_step {name} {
  write_db $::build_dir/$name.odb
  puts "$::level: saved $name"
}

# Count standard cells and their area
proc standard_cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} continue
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $area
}

# Hold a kept tie cell and its net as they are, so that repair neither
# resizes the cell nor moves its readers to new ties. Returns the number
# of pins that the net reaches.
proc keep_tie {block pattern} {
  set ties {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [string match TIE* [[$inst getMaster] getName]]} {
      lappend ties $inst
    }
  }
  if {[llength $ties] != 1} {
    error "expected one tie cell matching $pattern, found [llength $ties]"
  }
  set tie [lindex $ties 0]
  set net [[lindex [lmap iterm [$tie getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] getNet]
  $tie setDoNotTouch 1
  $net setDoNotTouch 1
  return [expr {[llength [$net getITerms]] - 1}]
}

# Read the libraries of one corner (slow, typical or fast)
proc read_corner_libraries {corner} {
  foreach lib $::env([string toupper $corner]_LIBS) {
    read_liberty $lib
  }
}

# Open the checkpoint of an earlier step with several corners loaded, for
# repairs that must see setup at the slow corner and hold at the fast one
proc open_step_corners {name corners} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $::env([string toupper $corner]_LIBS) {
      read_liberty -corner $corner $lib
    }
  }
  read_db $::build_dir/$name.odb
  read_constraints $::env(SDC_FILE)
  layout_settings
  puts "$::level: opened $name at [join $corners {, }]"
}

# Estimate clock wires as M5, on which the tree is routed, in place of the
# platform's average, which is about 2.7 times M5's resistance
proc clock_wire_settings {} {
  set_wire_rc -clock -layer M5
}
