source flow/pjc_top/setup.tcl

# ROUTING LAYERS
# Incremental global routes take M8 at zero capacity, as in the global
# route stage, and detailed routing keeps to M7.
rename global_route global_route_only
proc global_route {args} {
  if {"-start_incremental" in $args} {
    open_top_layer_over_partitions
  }
  global_route_only {*}$args
}

rename detailed_route detailed_route_only
proc detailed_route {args} {
  set_routing_layers -signal M2-$::top_layer -clock M4-$::top_layer
  detailed_route_only {*}$args
}

# DESIGN RULE REPAIR
# The stock repair judges a net on its own estimate, which read the routed
# top's one slow net (a BUFx5 with 162 loads, 446 ps extracted) as within
# the limit. Every net with a slew violation on the extracted wires and more
# than 24 loads has its loads split, in order along the strip, into groups
# of at most 24, each behind a buffer at the group's centre. The stock
# repair then runs as usual.
set load_group 24
rename repair_design repair_design_only
proc repair_design {args} {
  set report $::reports/eco_slew_[clock seconds].txt
  report_check_types -max_slew -violators -digits 1 > $report
  set nets {}
  foreach line [split [exec cat $report] \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
      set pin [get_pins -quiet $pin_name]
      if {$pin ne ""} {
        dict set nets [get_full_name [get_nets -of_objects $pin]] 1
      }
    }
  }
  set index 0
  foreach net_name [dict keys $nets] {
    set loads {}
    foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction==input"] {
      set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
      lappend loads [list $pin [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {[llength $loads] <= $::load_group} {
      puts "left $net_name with [llength $loads] loads to the stock repair"
      continue
    }
    set loads [lsort -integer -index 2 [lsort -integer -index 1 $loads]]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    for {set first 0} {$first < [llength $loads]} {incr first $::load_group} {
      set group [lrange $loads $first [expr {$first + $::load_group - 1}]]
      set sum_x 0
      set sum_y 0
      foreach load $group {
        incr sum_x [lindex $load 1]
        incr sum_y [lindex $load 2]
      }
      set count [llength $group]
      insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -net $net_name \
        -load_pins [lmap load $group {lindex $load 0}] \
        -location [list [expr {$sum_x / $count / double($dbu)}] [expr {$sum_y / $count / double($dbu)}]] \
        -buffer_name eco_split_$index -net_name eco_split_net_$index
      incr index
    }
    puts "split [llength $loads] loads of $net_name into groups of at most $::load_group"
  }
  repair_design_only {*}$args
}

source flow/eco.tcl
