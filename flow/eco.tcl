source flow/setup.tcl

# EXTRACTION SESSION
# Extraction reorders the wires in the database and drops the router's
# patches, so the session that repairs and writes the ECO never extracts.
# The stage calls itself with ECO_EXTRACT naming a routed database, and that
# session only writes the database's SPEF to ECO_SPEF.
if {[info exists ::env(ECO_EXTRACT)]} {
  read_libraries
  read_db $::env(ECO_EXTRACT)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(ECO_SPEF)
  exit
}

# CORNERS
# The kit's FF RVT library is a later release whose XOR and XNOR cells carry
# one extra arc that the SS library lacks. The other arcs pair up as usual.
suppress_message STA 1111
define_corners ss ff
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner ss $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner ff $lib
}
read_db $build/10_route.odb
set ::clock_tree_built 1

set block [ord::get_db_block]
set logs $build/logs
file mkdir $logs
file delete $build/10_eco.odb
set start [clock seconds]

proc extract {odb spef} {
  set ::env(ECO_EXTRACT) $odb
  set ::env(ECO_SPEF) $spef
  set log $::logs/eco_extract_[file rootname [file tail $spef]].log
  if {[catch {exec openroad -no_init -exit flow/eco.tcl >& $log}]} {
    error "extraction of $odb failed, see $log"
  }
  unset ::env(ECO_EXTRACT) ::env(ECO_SPEF)
  read_spef -corner ss $spef
  read_spef -corner ff $spef
}

# PORT REFERENCE
# The SDC refers the ports to the register whose clock arrival lies nearest
# the mean, on the wires loaded when it is read, so a partition reads the
# extracted routed wires first, as sign-off does. The top's read_db hook has
# already loaded its own extraction, and sets the top's margins at the first
# SPEF after the SDC, so the top extracts after the SDC instead.
proc report_reference_register {file_name} {
  if {![array exists ::clock_arrival::chosen]} {
    error "the SDC chose no port reference register"
  }
  sta::worst_slack_cmd max
  set file [open $file_name w]
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    regexp {^([^,]+),(.*)$} $key -> clock name
    set times [::clock_arrival::at_vertex [lindex [$::clock_arrival::chosen($key) vertices] 0] rise]
    foreach corner {ss ff} {
      if {![dict exists $times $clock $corner]} {
        close $file
        error "no clock arrival at the reference register $name at $corner"
      }
      set arrival [expr {[dict get $times $clock $corner] * 1e12}]
      set mean [mean_clock_arrival $clock $corner]
      puts $file [format "%s reference %s arrival %.1f mean %.1f offset %+.1f ps" \
        $corner $name $arrival $mean [expr {$arrival - $mean}]]
    }
  }
  close $file
  puts [exec cat $file_name]
}

set wires_loaded [expr {$level ne "pjc_top"}]
if {$wires_loaded} {
  extract $build/10_route.odb $build/eco_0.spef
}
read_constraints
if {$wires_loaded} {
  report_reference_register $reports/eco_port_reference.txt
}

# MARGINS
# The stage passes when every slack reaches its margin. Repair aims 5 ps
# beyond, because the nets it changes are timed on their global route until
# they are extracted again.
set setup_margin 0.0
if {[info exists ::env(ECO_SETUP_MARGIN)]} {
  set setup_margin $::env(ECO_SETUP_MARGIN)
}
# A partition keeps 5 ps of hold, because flat timing and sign-off read a
# partition's hold a few ps worse than its own flow does (a clean build's
# slice came out at +1.5 ps at FF with a margin of 0).
set hold_margin [expr {$level eq "pjc_top" ? 0.0 : 5.0}]
if {[info exists ::env(ECO_HOLD_MARGIN)]} {
  set hold_margin $::env(ECO_HOLD_MARGIN)
}
set guard 5.0
set max_rounds 2
if {[info exists ::env(ECO_ROUNDS)]} {
  set max_rounds $::env(ECO_ROUNDS)
}

proc measure {} {
  set figures {}
  foreach corner {ss ff} {
    dict set figures $corner setup [sta::worst_slack -corner $corner -max]
    dict set figures $corner setup_tns [sta::total_negative_slack -corner $corner -max]
    dict set figures $corner hold [sta::worst_slack -corner $corner -min]
    dict set figures $corner hold_tns [sta::total_negative_slack -corner $corner -min]
  }
  dict set figures slew [sta::max_slew_violation_count]
  dict set figures cap [sta::max_capacitance_violation_count]
  return $figures
}

proc misses {figures} {
  set reasons {}
  foreach corner {ss ff} {
    foreach {check margin} [list setup $::setup_margin hold $::hold_margin] {
      set slack [dict get $figures $corner $check]
      if {$slack < $margin} {
        lappend reasons [format "%s %s slack %.1f ps, margin %.1f" $corner $check $slack $margin]
      }
    }
  }
  foreach check {slew cap} {
    if {[dict get $figures $check]} {
      lappend reasons "[dict get $figures $check] max $check violations"
    }
  }
  return $reasons
}

proc figure_line {label figures router} {
  set line [format "%-8s" $label]
  foreach corner {ss ff} {
    foreach check {setup hold} {
      append line [format " %8.1f %8.1f" [dict get $figures $corner $check] \
        [dict get $figures $corner ${check}_tns]]
    }
  }
  append line [format " %5d %5d %7s" [dict get $figures slew] [dict get $figures cap] $router]
  return $line
}

# Master, origin and orientation of every instance but the fillers.
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    dict set states [$inst getName] \
      [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}

# Instance pins on every signal net.
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

proc changed_cells {before} {
  set changed {}
  dict for {name state} [cell_states] {
    if {![dict exists $before $name] || [dict get $before $name] ne $state} {
      dict set changed $name $state
    }
  }
  return $changed
}

proc destroy_wire {net} {
  if {[$net getSigType] in {POWER GROUND}} {
    return 0
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  odb::dbWire_destroy $wire
  return 1
}

# BEFORE
if {!$wires_loaded} {
  extract $build/10_route.odb $build/eco_0.spef
}
set figures [measure]
set cells_routed [cell_states]
set rows [list [figure_line routed $figures -]]
set reasons [misses $figures]
set notes {}
set wires_differ {}
set router_violations 0
set round 0
set database $build/10_route.odb
puts [lindex $rows 0]

# ECO ROUNDS
source flow/eco_route.tcl
unset_dont_use [get_lib_cells */SDFHx*]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-$top_layer 0.25

while {[llength $reasons] && $round < $max_rounds} {
  incr round
  set round_start [clock seconds]
  puts "round $round for: [join $reasons {, }]"
  set cells_before [cell_states]
  set pins_before [net_pins]
  set before_def $build/eco_${round}_before.def
  write_def $before_def

  set fillers {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      lappend fillers $inst
    }
  }
  if {[llength $fillers]} {
    remove_fillers
  }

  # Repair
  global_route -start_incremental
  if {[dict get $figures slew] || [dict get $figures cap]} {
    repair_design
  }
  # Buffer removal crashes on routed nets (signal 11 in stitchTrees), so
  # setup repair only sizes, swaps and buffers.
  repair_timing -setup -setup_margin [expr {$setup_margin + $guard}] -skip_buffer_removal
  repair_timing -hold -hold_margin [expr {$hold_margin + $guard}] \
    -setup_margin [expr {$setup_margin + $guard}]

  # Hold touch-up
  # Hold repair leaves the odd input register short (RSZ-0064) with plenty
  # of setup to spare. Such a pin gets a delay cell of its own. The pins are
  # collected first, because an edit frees the paths.
  set short {}
  foreach path [find_timing_paths -path_delay min -slack_max [expr {$hold_margin + $guard}] \
                  -group_path_count 100 -endpoint_path_count 1] {
    lappend short [get_property $path endpoint]
  }
  set index 0
  foreach pin $short {
    if {[get_property $pin slack_max] < $setup_margin + 50} {
      continue
    }
    insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins $pin \
      -buffer_name eco${round}_hold_$index -net_name eco${round}_hold_net_$index
    puts "delay cell before [get_full_name $pin]"
    incr index
  }

  # Legalization
  # Every cell that repair left alone is locked where the router placed it,
  # so only new and resized cells move, and is set free again afterwards.
  set moving [changed_cells $cells_before]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
  check_placement -verbose -report_file_name $reports/eco_placement.txt

  # Nets to reroute
  set reroute {}
  set pins_after [net_pins]
  dict for {name pins} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      dict set reroute $name 1
    }
  }
  set changed [changed_cells $cells_before]
  dict for {name state} $changed {
    foreach iterm [[$block findInst $name] getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set reroute [[$iterm getNet] getName] 1
      }
    }
  }
  foreach name [dict keys $reroute] {
    destroy_wire [$block findNet $name]
  }
  global_route -end_incremental
  if {![dict size $changed]} {
    lappend notes "round $round: repair changed nothing, no route"
    file delete $before_def
    break
  }

  # Incremental global routing already takes the wires off most changed
  # nets, so the nets to route are collected here.
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unrouted [$net getName]
    }
  }
  puts "round $round: [dict size $changed] cells changed, [llength $unrouted] nets to route"

  set route [route_held $round $unrouted $before_def]
  set router_violations [dict get $route violations]
  set freed [dict get $route freed]
  set whole_die [dict get $route whole_die]
  if {[llength $freed]} {
    lappend notes "round $round: [llength $freed] neighbouring nets freed and routed\
      in [dict get $route attempts] attempts: [join $freed { }]"
  }

  # Untouched wires
  # Every signal net that the round neither routed nor connected anew keeps
  # its connections and wiring, compared between DEFs from before and after.
  set skipped [concat $unrouted $freed]
  dict for {name pins} $pins_before {
    if {![dict exists $pins_after $name] || [dict get $pins_after $name] ne $pins} {
      lappend skipped $name
    }
  }
  set skipped_file $reports/eco_wires_${round}_skipped.txt
  set file [open $skipped_file w]
  puts $file [join [lsort -unique $skipped] \n]
  close $file
  set after_def $build/eco_${round}_after.def
  write_def $after_def
  if {[catch {exec python3 scripts/eco_wires.py compare $before_def $after_def \
                $skipped_file $reports/eco_wires_$round.txt} output]} {
    if {[lindex $::errorCode 0] ne "CHILDSTATUS" || [lindex $::errorCode 2] != 1} {
      error "wiring comparison of round $round failed: $output"
    }
    if {!$whole_die} {
      lappend wires_differ "round $round: [lindex [split $output \n] 0]"
    }
  }
  set comparison [lindex [split $output \n] 0]
  if {![string match "untouched signal nets compared *" $comparison]} {
    error "wiring comparison of round $round gave no summary: $output"
  }
  if {$whole_die} {
    set comparison "the held route did not clear, so the whole die was routed and other wires moved: $comparison"
  }
  puts $output
  file delete $before_def $after_def

  set database $build/eco_$round.odb
  write_db $database

  extract $database $build/eco_$round.spef
  set figures [measure]
  set reasons [misses $figures]
  lappend rows [figure_line "round $round" $figures $router_violations]
  lappend notes [format "round %d: %d cells changed, %d nets routed %s,\
    route %d s (%d s with its sessions), %d s in all" $round [dict size $changed] \
    [llength $unrouted] [expr {$whole_die ? "over the whole die" : "with every other wire held"}] \
    [dict get $route seconds] [dict get $route sessions] [expr {[clock seconds] - $round_start}]]
  lappend notes "round $round: $comparison"
  puts [lindex $rows end]
  if {[llength $wires_differ]} {
    break
  }
}

# HAND-OFF
# Without a round the routed database goes on as it is. The copy gets the
# current time, because Tcl keeps the source's and make would then run the
# stage every time.
if {$round == 0 && ![llength $reasons]} {
  foreach extension {def lefs extras odb} {
    file copy -force $build/10_route.$extension $build/10_eco.$extension
    file mtime $build/10_eco.$extension [clock seconds]
  }
} elseif {![llength $reasons] && $router_violations == 0 && ![llength $wires_differ]} {
  foreach extension {def lefs extras odb} {
    file rename -force [file rootname $database].$extension $build/10_eco.$extension
  }
}

# REPORT
set added {}
set resized {}
set moved 0
dict for {name state} [changed_cells $cells_routed] {
  if {![dict exists $cells_routed $name]} {
    lappend added "added $name [lindex $state 0]"
  } elseif {[lindex [dict get $cells_routed $name] 0] ne [lindex $state 0]} {
    lappend resized "resized $name [lindex [dict get $cells_routed $name] 0] to [lindex $state 0]"
  } else {
    incr moved
  }
}
set removed 0
dict for {name state} $cells_routed {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}

set file [open $reports/eco.txt w]
puts $file [format "margins setup %.1f hold %.1f ps, repair aims %.1f ps beyond" \
  $setup_margin $hold_margin $guard]
puts $file [format "%-8s %17s %17s %17s %17s %5s %5s %7s" {} {ss setup wns tns} \
  {ss hold wns tns} {ff setup wns tns} {ff hold wns tns} slew cap drc]
foreach row $rows {
  puts $file $row
}
foreach note $notes {
  puts $file $note
}
if {$round == 0 && ![llength $reasons]} {
  puts $file "no ECO: every slack meets its margin, 10_eco.odb is 10_route.odb unchanged"
}
puts $file "cells added [llength $added], resized [llength $resized], moved $moved, removed $removed"
foreach line [concat $added $resized] {
  puts $file $line
}
foreach reason $reasons {
  puts $file "failed: $reason"
}
if {$router_violations} {
  puts $file "failed: $router_violations routing violations"
}
foreach line $wires_differ {
  puts $file "failed: wiring of untouched nets changed in $line"
}
puts $file "run time [expr {[clock seconds] - $start}] s"
close $file
puts [exec cat $reports/eco.txt]

if {[llength $reasons] || $router_violations || [llength $wires_differ]} {
  error "ECO not closed after $round rounds, see $reports/eco.txt"
}
