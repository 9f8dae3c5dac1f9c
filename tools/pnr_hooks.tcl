# Place and route hooks

# Build the clock tree from the given buffers alone, its skew bounded
proc build_clock_tree {root_buffer buffers max_skew {max_sink_slew 0} {max_diameter 0}} {
  set options {}
  if {$max_sink_slew > 0} {
    lappend options -max_sink_slew $max_sink_slew
  }
  if {$max_diameter > 0} {
    lappend options -sink_clustering_max_diameter $max_diameter
  }
  clock_tree_synthesis -root_buf $root_buffer -buf_list $buffers -max_skew $max_skew -no_inverters {*}$options
}

# Even out a standing clock tree after sinks were added by hand
proc even_clock_tree {max_skew} {
  repair_clock_tree -max_skew $max_skew
}

# Have timing repair close the ends within reach when others cannot meet,
# rather than give up on all of them
proc close_reachable_ends {} {
  set_opt_config -close_reachable 1
}

# Registers that some pins reach, and registers that reach some pins
proc registers_from {pins} {
  get_fanout -from $pins -endpoints_only -only_cells
}
proc registers_to {pins} {
  get_fanin -to $pins -startpoints_only -only_cells
}
