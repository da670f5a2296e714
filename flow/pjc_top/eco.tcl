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

# PORT REFERENCE
# The routed database's wires are extracted and read as soon as it is
# loaded, so that the SDC that follows refers the ports to a register at
# the means (see the top's setup). flow/eco.tcl sources the shared setup,
# which defines read_constraints afresh, so the hook sits on read_db.
# The clock chains are trimmed on the same wires before the SDC is read
# (flow/pjc_top/trim.tcl).
source flow/pjc_top/trim.tcl
set ::trimmed 0
rename read_db read_db_only
proc read_db {path} {
  read_db_only $path
  if {$path eq "$::build/10_route.odb"} {
    load_wires_for_constraints $path
    set ::trimmed [trim_clock_chains $::reports/eco_clock_trim.txt]
  }
}

# The register still sits a little off each corner's mean, where sign-off's
# sits on it, so the ECO's margins are that offset, rounded up to 0.5 ps,
# unless the environment sets them. They are set at the first SPEF that is
# read after the SDC, which comes before the first measurement.
rename read_spef read_spef_only
proc read_spef {args} {
  read_spef_only {*}$args
  if {[info exists ::port_margin] || ![array exists ::clock_arrival::chosen]} {
    return
  }
  set offset [report_port_reference $::reports/eco_port_reference.txt]
  set ::port_margin [expr {ceil($offset * 2.0) / 2.0}]
  foreach {name variable} {ECO_HOLD_MARGIN hold_margin ECO_SETUP_MARGIN setup_margin} {
    if {![info exists ::env($name)]} {
      set ::$variable $::port_margin
      puts "$variable $::port_margin ps from the port reference"
    }
  }
}

# HOLD FROM INPUT PORTS
# Hold repair and the shared touch-up leave an endpoint alone when it has
# less than 50 ps of setup to spare. Run 15's ECO ended so 0.4 ps short of
# FF hold, where a configuration input and the flop's own logic both feed a
# counter flop of the configuration decoder. Where such a short path starts
# at an input port, a delay cell goes on the port's own net, which slows
# only the paths from that port, and each of those has the port's whole
# budget of setup to spare.
rename repair_timing repair_timing_only
proc repair_timing {args} {
  repair_timing_only {*}$args
  if {"-hold" ni $args} {
    return
  }
  set hold_margin [lindex $args [expr {[lsearch -exact $args -hold_margin] + 1}]]
  set setup_margin [lindex $args [expr {[lsearch -exact $args -setup_margin] + 1}]]
  set block [ord::get_db_block]
  set ports {}
  foreach path [find_timing_paths -path_delay min -slack_max $hold_margin \
                  -group_path_count 100 -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $path endpoint]]
    if {[get_property [get_pins $endpoint] slack_max] >= $setup_margin + 50} {
      continue
    }
    set start [get_full_name [get_property $path startpoint]]
    if {[$block findBTerm $start] eq "NULL"} {
      puts "hold short at $endpoint from $start, not from a port: left"
      continue
    }
    dict set ports $start $endpoint
  }
  set index 0
  dict for {port endpoint} $ports {
    set net [[$block findBTerm $port] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    if {![llength $loads]} {
      puts "hold short at $endpoint from $port, which drives no cell: left"
      continue
    }
    insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins $loads \
      -buffer_name eco${::round}_port_hold_$index -net_name eco${::round}_port_hold_net_$index
    puts "delay cell after port $port, for $endpoint"
    incr index
  }
  trim_port_hold_cells [expr {$setup_margin + $::port_setup_extra}] $hold_margin
}

# DELAY CELLS ON INPUT PATHS
# Sign-off refers the ports to the mean clock arrival at the top's own
# registers; the flat timing of the whole block refers them to the mean over
# every register, partitions included. In run 15 the flat reference lay
# 9.1 ps later at SS (563.8 against 554.7 ps), so a path from an input port
# lost 9.1 ps of setup there, and the one that hold repair had filled with
# delay cells up to its setup margin (cfg_in_data[29] into
# u_config.opcode[1], two HB4 cells) missed by 4.0 ps. After hold repair,
# a path from an input port with less setup to spare than its margin plus
# 15 ps has its delay cells taken down one size at a time, the largest
# first, as long as every path through the cell keeps the hold margin.
set port_setup_extra 15.0
set hold_cell_sizes {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
proc trim_port_hold_cells {setup_target hold_floor} {
  set block [ord::get_db_block]
  set paths [find_timing_paths -path_delay max -slack_max $setup_target \
               -group_path_count 100 -endpoint_path_count 1]
  set endpoints {}
  foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    if {[$block findBTerm $start] eq "NULL"} {
      continue
    }
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      if {[lsearch -exact $::hold_cell_sizes [get_property $cell ref_name]] > 0} {
        lappend cells [get_full_name $cell]
      }
    }
    dict set endpoints [get_full_name [get_property $path endpoint]] [list $start $cells]
  }
  dict for {endpoint entry} $endpoints {
    lassign $entry start cells
    set pin [get_pins $endpoint]
    set before [get_property $pin slack_max]
    set changes 0
    while {[get_property $pin slack_max] < $setup_target} {
      # The largest delay cell left on the path goes down one size.
      set best ""
      set best_size 0
      foreach cell $cells {
        set size [lsearch -exact $::hold_cell_sizes [get_property [get_cells $cell] ref_name]]
        if {$size > $best_size} {
          set best $cell
          set best_size $size
        }
      }
      if {$best eq ""} {
        break
      }
      set master [get_property [get_cells $best] ref_name]
      # Each corner has its own library, so a cell name matches one lib cell
      # in each; any of them names the master.
      replace_cell [get_cells $best] \
        [lindex [get_lib_cells */[lindex $::hold_cell_sizes [expr {$best_size - 1}]]] 0]
      if {[get_property [get_pins $best/Y] slack_min] < $hold_floor} {
        replace_cell [get_cells $best] [lindex [get_lib_cells */$master] 0]
        set cells [lsearch -all -inline -not -exact $cells $best]
        continue
      }
      incr changes
    }
    puts [format "input path %s to %s: %d delay cells smaller, setup %.1f to %.1f ps, target %.1f" \
      $start $endpoint $changes $before [get_property $pin slack_max] $setup_target]
  }
}

source flow/eco.tcl

# Where the ECO hands on the routed database as it was, the trimmed one in
# this session is written in its place.
if {$::trimmed && $::database eq "$::build/10_route.odb"} {
  write_db $::build/10_eco.odb
  puts "10_eco.odb is the routed database with its clock chains trimmed"
}
