source flow/setup.tcl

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
read_db $build/8_cts.odb
set ::clock_tree_built 1
read_constraints

set block [ord::get_db_block]
set setup_margin 10
set hold_margin 15

# Worst slack and total negative slack, setup then hold, at each corner.
proc write_corner_slack {path} {
  set file [open $path w]
  foreach corner {ss ff} {
    puts $file [format "%s setup %.1f %.1f hold %.1f %.1f" $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }
  close $file
  puts [exec cat $path]
}

# Overflow is read from the router's own summary, whose last column totals
# each layer.
proc route_globally {args} {
  utl::teeStringBegin
  global_route -allow_congestion -verbose {*}$args
  set log [utl::teeStringEnd]
  set overflow 0
  foreach line [split $log "\n"] {
    if {[regexp {^Total\s+.*\s(\d+)\s*$} $line -> total]} {
      set overflow $total
    }
  }
  return $overflow
}

# LAYERS
# M2 loses half its tracks to pin access, so the router is kept off it where
# it has a choice. M1 carries no signals.
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-$top_layer 0.25

# GLOBAL ROUTE
pin_access
set overflow [route_globally -congestion_report_file $reports/groute_congestion.rpt]
puts "overflow after global route: $overflow"
estimate_parasitics -global_routing

write_corner_slack $reports/groute_before_repair.txt

# REPAIR
# Each repair is legalized and its nets routed again incrementally. The scan
# flops may be resized, as after the clock tree.
unset_dont_use [get_lib_cells */SDFHx*]
global_route -start_incremental
repair_design
detailed_placement
route_globally -end_incremental

estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin

# HOLD BUFFER TRIM
# Hold buffers from the clock tree stage and from the repair above are sized
# on estimates and at FF, where a buffer costs a third of its SS delay. On
# the estimator of run 24 two HB4xp67 left pw_data[104] at +76 ps of hold
# (FF) and -45 ps of setup (SS). On every path that misses the setup margin,
# the hold buffer whose FF delay the endpoint can best spare becomes a plain
# BUFx2 (about 12 ps at FF), as long as the hold margin stays, one buffer an
# endpoint a pass. The buffer keeps its nets, so the incremental route
# stands. Each path is read out before the next search, which frees it.
proc hold_buffer {pin} {
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell ne "" && [string match HB* [get_property [get_property $cell liberty_cell] name]]} {
    return [get_full_name $cell]
  }
  return {}
}

set plain_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set plain_delay 12.0
set trimmed_buffers 0
for {set pass 1} {$pass <= 3} {incr pass} {
  set endpoints {}
  foreach path [find_timing_paths -path_delay max -corner ss -slack_max $setup_margin \
                  -group_path_count 2000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      if {[hold_buffer [get_property $point pin]] ne {}} {
        lappend endpoints [get_full_name [get_property $path endpoint]]
        break
      }
    }
  }
  set remove {}
  foreach endpoint $endpoints {
    set path [lindex [find_timing_paths -path_delay min -corner ff -to [get_pins $endpoint] \
                        -group_path_count 1 -endpoint_path_count 1] 0]
    set spare [expr {[get_property $path slack] - $hold_margin}]
    set previous {}
    set choice {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      set cell [hold_buffer $pin]
      if {$cell ne {} && [get_property $pin direction] eq "output" && $previous ne {}} {
        set delay [expr {$arrival - $previous - $plain_delay}]
        if {$delay <= $spare && ($choice eq {} || $delay > [lindex $choice 1])} {
          set choice [list $cell $delay]
        }
      }
      set previous $arrival
    }
    if {$choice ne {}} {
      dict set remove [lindex $choice 0] 1
    }
  }
  if {![dict size $remove]} {
    break
  }
  foreach name [dict keys $remove] {
    [$block findInst $name] swapMaster $plain_buffer
  }
  incr trimmed_buffers [dict size $remove]
  puts "hold buffer trim pass $pass: [dict size $remove] buffers made plain"
}
puts "hold buffers made plain on setup paths: $trimmed_buffers"

# HOLD TOUCH-UP
# Hold repair leaves the odd input register short (RSZ-0064) with plenty of
# setup to spare. Such a pin gets a delay cell of its own in front of it. The
# pins are collected first, because a new search or an edit frees the paths.
set short {}
foreach path [find_timing_paths -path_delay min -slack_max 5 -group_path_count 100 -endpoint_path_count 1] {
  lappend short [list [get_property $path endpoint] [get_property $path slack]]
}
set delay_cell [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R]
set index 0
foreach entry $short {
  lassign $entry pin slack
  if {[get_property $pin slack_max] < 50} {
    continue
  }
  set name [get_full_name $pin]
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block $delay_cell hold_delay_$index]
  set delayed [odb::dbNet_create $block hold_delay_net_$index]
  $iterm disconnect
  $iterm connect $delayed
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $delayed
  $buffer setLocation {*}[[$iterm getInst] getLocation]
  $buffer setPlacementStatus PLACED
  puts [format "delay cell before %s, hold slack %.1f" $name $slack]
  incr index
}
global_connect

detailed_placement
set overflow [route_globally -end_incremental \
  -congestion_report_file $reports/groute_congestion_repaired.rpt]
check_placement -verbose -report_file_name $reports/groute_check.txt
global_connect

# ANTENNAS
# The ASAP7 technology LEF has no antenna rules and the library no diode, so
# there is nothing to repair. A kit with both gets the usual repair here.
set diodes {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_ANTENNACELL"} {
      lappend diodes [$master getName]
    }
  }
}
if {[llength $diodes]} {
  repair_antennas [lindex $diodes 0] -iterations 5 -ratio_margin 20
  check_placement -verbose
}
check_antennas -report_file $reports/groute_antennas.txt

# REPORTS
# The overflow is kept in the database, where detailed routing reads it.
estimate_parasitics -global_routing
odb::dbIntProperty_create $block global_route_overflow $overflow
set file [open $reports/groute_overflow.txt w]
puts $file "overflow $overflow"
close $file
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/groute_hold_paths.txt
write_stage_reports groute
write_corner_slack $reports/groute_corners.txt

write_db $build/9_groute.odb
