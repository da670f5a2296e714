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
  set ::input_hold_extra [flat_port_reference $::reports/eco_flat_reference.txt]
  foreach {name variable} {ECO_HOLD_MARGIN hold_margin ECO_SETUP_MARGIN setup_margin} {
    if {![info exists ::env($name)]} {
      set ::$variable $::port_margin
      puts "$variable $::port_margin ps from the port reference"
    }
  }
}

# FLAT PORT REFERENCE
# Flat timing refers the ports to the mean clock arrival over every register
# of the hierarchy, and sign-off to the mean over the top's own. Where the
# flat mean lies before the sign-off reference register, a path from an
# input port has that much less hold in flat timing (run 16: 1.9 ps at FF,
# cfg_in_data[28] into u_config.count[1]). Each corner's offset, rounded up
# to 0.5 ps and never below 0, is added to the hold margin of input paths.
# The ECO sees the partitions as models, so each partition's registers are
# taken at its clock pin's arrival plus its own mean register latency from
# its views' report, once for every register in its final netlist.
# The views time each partition on its own clock pin slew, which put this
# mean 1.3 ps (FF) and 2.8 ps (SS) before the flat session's on run 16's
# final database, on the side of more hold. Hold compares early arrivals
# while both references are picked on the midpoint, so the register that
# flat timing picks moves input hold by another 1.5 ps at FF. Input hold at
# SS has over 30 ps to spare.
proc flat_port_reference {file_name} {
  set chosen [array names ::clock_arrival::chosen clk,*]
  if {[llength $chosen] != 1} {
    error "flat reference: expected one reference register for clk, found [llength $chosen]"
  }
  set reference $::clock_arrival::chosen([lindex $chosen 0])
  set reference_times [::clock_arrival::at_vertex [lindex [$reference vertices] 0] rise]
  lassign [::clock_arrival::measure clk] name pins means
  set top_count [dict size $pins]
  if {!$top_count} {
    error "flat reference: no register of the top is clocked"
  }

  foreach partition $::partitions {
    set netlist build/$partition/11_final.v
    if {[catch {open $netlist} file]} {
      error "flat reference: no netlist $netlist to count the registers of $partition"
    }
    set count($partition) [regexp -all -line {^\s*(?:DFF|SDF|DHL|DLL|ASYNC_DFF)\w*_ASAP7_75t_\w+\s} [read $file]]
    close $file
    if {!$count($partition)} {
      error "flat reference: no registers in $netlist"
    }
    foreach corner {ss ff} {
      set report build/$partition/views/reports/${partition}_$corner.txt
      if {![file exists $report] || [catch {exec grep mean_clock_arrival $report} line]} {
        error "flat reference: no mean clock arrival in $report"
      }
      set latency($partition,$corner) [lindex $line 1]
    }
  }

  set file [open $file_name w]
  set extra {}
  foreach corner {ss ff} {
    if {![dict exists $means $corner] || ![dict exists $reference_times clk $corner]} {
      close $file
      error "flat reference: no clock arrival at $corner"
    }
    set top_mean [expr {[dict get $means $corner] * 1e12}]
    set sum [expr {$top_mean * $top_count}]
    set total $top_count
    puts $file [format "%s top %d registers, mean %.1f ps" $corner $top_count $top_mean]
    foreach inst [partition_insts] {
      set inst_name [$inst getName]
      set partition [[$inst getMaster] getName]
      set times [::clock_arrival::at_vertex [lindex [[get_pins $inst_name/clk] vertices] 0] rise]
      if {![dict exists $times clk $corner]} {
        close $file
        error "flat reference: no clock arrival at $inst_name/clk at $corner"
      }
      set pin [expr {[dict get $times clk $corner] * 1e12}]
      set arrival [expr {$pin + $latency($partition,$corner)}]
      set sum [expr {$sum + $arrival * $count($partition)}]
      incr total $count($partition)
      puts $file [format "%s %s %d registers, pin %.1f + inside %.1f = %.1f ps" $corner $inst_name \
        $count($partition) $pin $latency($partition,$corner) $arrival]
    }
    set flat_mean [expr {$sum / $total}]
    set arrival [expr {[dict get $reference_times clk $corner] * 1e12}]
    set offset [expr {$arrival - $flat_mean}]
    dict set extra $corner [expr {max(0.0, ceil($offset * 2.0) / 2.0)}]
    puts $file [format "%s flat mean %.1f ps over %d registers, reference %s %.1f ps, offset %+.1f ps, input hold extra %.1f ps" \
      $corner $flat_mean $total [get_full_name $reference] $arrival $offset [dict get $extra $corner]]
  }
  close $file
  puts [exec cat $file_name]
  return $extra
}

# Worst hold slack at a corner of the paths from input ports through a pin,
# in ps, or nothing where no such path passes.
proc input_hold_slack {pin corner} {
  set paths [find_timing_paths -from [all_inputs -no_clocks] -through [get_pins $pin] \
               -corner $corner -path_delay min -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    return {}
  }
  return [get_property [lindex $paths 0] slack]
}

proc input_hold_short {pin margin} {
  foreach corner {ss ff} {
    set slack [input_hold_slack $pin $corner]
    if {$slack ne {} && $slack < $margin + [dict get $::input_hold_extra $corner]} {
      return 1
    }
  }
  return 0
}

# HOLD FROM INPUT PORTS
# Hold repair and the shared touch-up leave an endpoint alone when it has
# less than 50 ps of setup to spare. Run 15's ECO ended so 0.4 ps short of
# FF hold, where a configuration input and the flop's own logic both feed a
# counter flop of the configuration decoder. Where a path from an input port
# is short of the hold margin plus its corner's flat reference offset, a
# delay cell goes on the port's own net, which slows only the paths from
# that port, and each of those has the port's whole budget of setup to
# spare. A port that is still short has its cell taken up a size, up to
# the largest.
rename repair_timing repair_timing_only
proc repair_timing {args} {
  repair_timing_only {*}$args
  if {"-hold" ni $args} {
    return
  }
  set hold_margin [lindex $args [expr {[lsearch -exact $args -hold_margin] + 1}]]
  set setup_margin [lindex $args [expr {[lsearch -exact $args -setup_margin] + 1}]]
  set block [ord::get_db_block]
  foreach path [find_timing_paths -path_delay min -slack_max $hold_margin \
                  -group_path_count 100 -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set start [get_full_name [get_property $path startpoint]]
    if {[$block findBTerm $start] eq "NULL"
        && [get_property [get_pins $endpoint] slack_max] < $setup_margin + 50} {
      puts "hold short at $endpoint from $start, not from a port: left"
    }
  }

  set index 0
  set left {}
  for {set pass 1} {$pass <= [llength $::hold_cell_sizes]} {incr pass} {
    set ports {}
    foreach corner {ss ff} {
      set floor [expr {$hold_margin + [dict get $::input_hold_extra $corner]}]
      foreach path [find_timing_paths -from [all_inputs -no_clocks] -corner $corner -path_delay min \
                      -slack_max $floor -group_path_count 100 -endpoint_path_count 1] {
        dict set ports [get_full_name [get_property $path startpoint]] \
          [list [get_full_name [get_property $path endpoint]] $corner [get_property $path slack] $floor]
      }
    }
    set changes 0
    dict for {port entry} $ports {
      lassign $entry endpoint corner slack floor
      if {[dict exists $left $port]} {
        continue
      }
      set net [[$block findBTerm $port] getNet]
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      if {![llength $loads]} {
        puts "hold short at $endpoint from $port, which drives no cell: left"
        dict set left $port 1
        continue
      }
      # A delay cell that already drives every load of the port goes up a size.
      set cell [[lindex $loads 0] getInst]
      set size [lsearch -exact $::hold_cell_sizes [[$cell getMaster] getName]]
      if {[llength $loads] == 1 && $size >= 0} {
        if {$size == [llength $::hold_cell_sizes] - 1} {
          puts [format "hold short at %s from %s, %.1f ps at %s against %.1f, behind the largest delay cell: left" \
            $endpoint $port $slack $corner $floor]
          dict set left $port 1
          continue
        }
        set master [lindex $::hold_cell_sizes [expr {$size + 1}]]
        replace_cell [get_cells [$cell getName]] [lindex [get_lib_cells */$master] 0]
        puts [format "delay cell after port %s up to %s, for %s (%.1f ps at %s against %.1f)" \
          $port $master $endpoint $slack $corner $floor]
        incr changes
        continue
      }
      insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R \
        -load_pins [lmap iterm $loads {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}] \
        -buffer_name eco${::round}_port_hold_$index -net_name eco${::round}_port_hold_net_$index
      puts [format "delay cell after port %s, for %s (%.1f ps at %s against %.1f)" \
        $port $endpoint $slack $corner $floor]
      incr index
      incr changes
    }
    if {!$changes} {
      break
    }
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
# first, as long as every path through the cell keeps the hold margin and
# every input path through it the margin plus the flat reference offset.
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
      if {[get_property [get_pins $best/Y] slack_min] < $hold_floor || [input_hold_short $best/Y $hold_floor]} {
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

# INPUT HOLD
# The ECO's own check holds every path to the hold margin. Paths from input
# ports must also keep each corner's flat reference offset above it.
set file [open $reports/eco_input_hold.txt w]
set short 0
foreach corner {ss ff} {
  set floor [expr {$hold_margin + [dict get $input_hold_extra $corner]}]
  foreach path [find_timing_paths -from [all_inputs -no_clocks] -corner $corner -path_delay min \
                  -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    puts $file [format "%s %-18s %-36s hold %6.1f ps, floor %.1f" $corner \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] $slack $floor]
    if {$slack < $floor} {
      incr short
    }
  }
}
close $file
puts [exec cat $reports/eco_input_hold.txt]
if {$short} {
  error "$short input paths short of the hold margin plus the flat reference offset, see $reports/eco_input_hold.txt"
}

# Where the ECO hands on the routed database as it was, the trimmed one in
# this session is written in its place.
if {$::trimmed && $::database eq "$::build/10_route.odb"} {
  write_db $::build/10_eco.odb
  puts "10_eco.odb is the routed database with its clock chains trimmed"
}
