source flow/pjc_top/setup.tcl

# CORNERS
# SLOW_LIBS and FAST_LIBS hold the partitions' models of each corner too.
suppress_message STA 1111
define_corners ss ff
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner ss $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner ff $lib
}
read_db $build/7_stitch.odb
read_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set clock_buffer BUFx12f_ASAP7_75t_R
set buffer_master [$db findMaster BUFx12f_ASAP7_75t_SL]
# Delay chains of BUFx6f SLVT cells: their delay scales from FF to SS about
# as the SLVT trunk's does (1.54 against 1.5), where the BUFx2 RVT cells of
# run 12 scaled by 2.0. With those, the branches that the balance delayed
# by chains and those that the trunk delays parted by up to 37 ps between
# the corners (north strip: -34.7 ps at SS, +2.4 ps at FF, extracted).
set delay_master [$db findMaster BUFx6f_ASAP7_75t_SL]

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

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc place_at {inst x y} {
  set core [[ord::get_db_block] getCoreArea]
  set row [expr {round(0.27 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [[$inst getMaster] getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - $row))}]
  $inst setLocation $x [expr {$y - ($y - [$core yMin]) % $row}]
  $inst setPlacementStatus PLACED
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# A clock buffer from a net to a new net of its own.
proc add_buffer {name from x y} {
  set inst [odb::dbInst_create [ord::get_db_block] $::buffer_master clkbuf_$name]
  set net [new_net clknet_$name]
  [$inst findITerm A] connect $from
  [$inst findITerm Y] connect $net
  place_at $inst $x $y
  return $net
}

# REGIONS
# The top's registers sit in the west and east strips, the north strip and
# the channels. Each region gets a tap of its own, and the tree builder
# grows a tree below each tap inside its region only, so that no branch has
# to go round a partition.
set regions [top_regions]

# The side strips are 300 um tall, and one tree over a whole strip clocked
# its registers over a spread of 100 ps. Each strip is cut into bands about
# a slice high, and each band gets a tap of its own.
set bands 6
foreach side {west east} {
  lassign [dict get $regions $side] x1 y1 x2 y2
  dict unset regions $side
  for {set band 0} {$band < $bands} {incr band} {
    dict set regions ${side}_$band [list $x1 [expr {$y1 + ($y2 - $y1) * $band / $bands}] \
      $x2 [expr {$y1 + ($y2 - $y1) * ($band + 1) / $bands}]]
  }
}

proc region_of {x y} {
  dict for {name box} $::regions {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      return $name
    }
  }
  return {}
}

set root [[$block findBTerm clk] getNet]
set partitions_on_root {}
set sinks [dict create]
foreach iterm [$root getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend partitions_on_root $inst
    continue
  }
  set region [region_of {*}[center $inst]]
  if {$region eq {}} {
    error "clock sink [$inst getName] lies in no region"
  }
  dict lappend sinks $region $iterm
}
if {[llength $partitions_on_root] != [llength [partition_insts]]} {
  error "[llength $partitions_on_root] of [llength [partition_insts]] partitions are on the clock root"
}
foreach iterm [concat {*}[dict values $sinks] [lmap inst $partitions_on_root {$inst findITerm clk}]] {
  $iterm disconnect
}

# TRUNK
# The global router takes no clock wire over a partition, so the trunk keeps
# to the strips and channels. A spine runs up the west strip with one buffer
# beside each channel, and each partition is fed along its channel from the
# spine. The east strip has a spine of its own from the south channel. Every
# feed ends in a leaf right below the partition's clock pin.
set port_box [[$block findBTerm clk] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set um [expr {round($dbu)}]
set bottom [expr {[$core yMin] + round(1.5 * $dbu)}]
set root_net [add_buffer root $root $port_x $bottom]

set left [lindex [dict get $regions west_0] 2]
set right [lindex [dict get $regions east_0] 0]
set west_x [expr {[$core xMin] + 6 * $um}]
set east_x [expr {$right + 2 * $um}]

set channels {}
foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [partition_insts]] {
  set box [dict get $regions channel_[$inst getName]]
  lappend channels $inst [expr {round(([lindex $box 1] + [lindex $box 3]) / 2.0)}]
}
set north_box [dict get $regions north]
set north_y [expr {round(([lindex $north_box 1] + [lindex $north_box 3]) / 2.0)}]

# A run of buffers from a net to a point, about every step um, that ends in a
# buffer at the point. Returns the last net.
proc buffer_run {name from x1 y1 x2 y2 step} {
  set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
  set count [expr {max(1, int(ceil($length / ($step * double([[ord::get_db_block] getDbUnitsPerMicron])))))}]
  set net $from
  for {set index 1} {$index <= $count} {incr index} {
    set x [expr {$x1 + ($x2 - $x1) * $index / $count}]
    set y [expr {$y1 + ($y2 - $y1) * $index / $count}]
    set net [add_buffer ${name}_$index $net $x $y]
  }
  return $net
}

# The trunk buffers are SLVT and stand a channel pitch apart, because the
# estimator's pin is the farthest from the port and sets the latency of
# every register in the top.
set step 100
set spine [buffer_run south_west $root_net $port_x $bottom $west_x $bottom $step]
set east_spine [buffer_run south_east $root_net $port_x $bottom $east_x $bottom $step]
set spine_y $bottom
set east_y $bottom
set feeds [dict create west [list $bottom $spine] east [list $bottom $east_spine]]
set leaves {}
set register_taps [dict create]
set index 0
foreach {inst y} $channels {
  set pin_box [[$inst findITerm clk] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  if {$index == 0} {
    set feed $root_net
    set feed_x $port_x
  } else {
    set spine [buffer_run spine_$index $spine $west_x $spine_y $west_x $y $step]
    set spine_y $y
    set feed [buffer_run channel_$index $spine $west_x $y [expr {$pin_x - 8 * $um}] $y $step]
    set feed_x [expr {$pin_x - 8 * $um}]
    set east_spine [buffer_run east_$index $east_spine $east_x $east_y $east_x $y $step]
    set east_y $y
    dict lappend feeds west $y $spine
    dict lappend feeds east $y $east_spine
  }
  set leaf_input [new_net clknet_feed_[$inst getName]]
  set leaf_net [add_buffer [$inst getName] $leaf_input [expr {$pin_x + 1 * $um}] \
    [expr {[[$inst getBBox] yMin] - 3 * $um}]]
  [$inst findITerm clk] connect $leaf_net
  lappend leaves [$inst getName] $feed $leaf_input $feed_x $y
  dict set register_taps channel_[$inst getName] [list $feed [expr {$feed_x - 4 * $um}] $y]
  incr index
}
set spine [buffer_run spine_north $spine $west_x $spine_y $west_x $north_y $step]
dict set register_taps north [list $spine $west_x $north_y]
dict lappend feeds west $north_y $spine

# Each band of a side strip is fed from the spine buffer nearest to its
# middle.
foreach side {west east} {
  set side_x [expr {$side eq "west" ? $west_x : $east_x}]
  for {set band 0} {$band < $bands} {incr band} {
    lassign [dict get $regions ${side}_$band] x1 y1 x2 y2
    set middle [expr {($y1 + $y2) / 2}]
    set best {}
    foreach {feed_y net} [dict get $feeds $side] {
      if {$best eq {} || abs($feed_y - $middle) < abs([lindex $best 0] - $middle)} {
        set best [list $feed_y $net]
      }
    }
    dict set register_taps ${side}_$band [list [lindex $best 1] $side_x [lindex $best 0]]
  }
}

# TAPS
# Each region's tap stands at the centre of its registers, behind a delay
# chain that starts empty.
set tap_nets {}
set tap_inputs {}
dict for {region region_sinks} $sinks {
  if {![dict exists $register_taps $region]} {
    error "region $region has clock sinks but no feed"
  }
  lassign [dict get $register_taps $region] feed feed_x feed_y
  set sum_x 0
  set sum_y 0
  foreach iterm $region_sinks {
    lassign [center [$iterm getInst]] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $region_sinks]
  set tap_input [new_net clknet_tapin_$region]
  set tap_x [expr {$sum_x / $count}]
  set tap_y [expr {$sum_y / $count}]
  set tap_net [add_buffer tap_$region $tap_input $tap_x $tap_y]
  foreach iterm $region_sinks {
    $iterm connect $tap_net
  }
  lappend tap_nets [$tap_net getName]
  dict set tap_inputs $region [list $feed $tap_input $tap_x $tap_y]
  puts [format "region %-22s %5d sinks, tap at %.1f %.1f" $region $count \
    [expr {$sum_x / $count / double($dbu)}] [expr {$sum_y / $count / double($dbu)}]]
}

# Nets behind the top's clock gates get trees only if they are named too.
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend tap_nets [$gated getName]
    }
  }
}

# DELAY CHAINS
# Every branch that is balanced holds a chain of at least one delay cell,
# between a net of its own and the net it feeds. A new count replaces the
# chain.
proc delay_chain {name from to count x y} {
  set block [ord::get_db_block]
  for {set index 0} {[set old [$block findInst clkdelay_${name}_$index]] ne "NULL"} {incr index} {
    set output [[$old findITerm Y] getNet]
    odb::dbInst_destroy $old
    if {$output ne $to} {
      odb::dbNet_destroy $output
    }
  }
  set row [expr {round(0.27 * [$block getDbUnitsPerMicron])}]
  set net $from
  for {set index 0} {$index < $count} {incr index} {
    set inst [odb::dbInst_create $block $::delay_master clkdelay_${name}_$index]
    [$inst findITerm A] connect $net
    if {$index == $count - 1} {
      set net $to
    } else {
      set net [new_net clknet_delay_${name}_$index]
    }
    [$inst findITerm Y] connect $net
    place_at $inst [expr {$x + ($index % 6) * [$::delay_master getWidth]}] [expr {$y + ($index / 6) * $row}]
  }
}

# Each chain: its source net, its load net and where its cells stand. A
# region's chain stands beside its tap, so that the long wire from the feed
# is driven by the trunk's buffer: in run 12 the north strip's last BUFx2
# drove 11.4 fF to its tap with 96 ps of slew, and the extracted branch came
# out 35 ps earlier than its global route had said.
set chains [dict create]
dict for {region entry} $tap_inputs {
  lassign $entry feed tap_input tap_x tap_y
  dict set chains $region [list $feed $tap_input [expr {$tap_x - 4 * $um}] $tap_y]
}
foreach {name partition_net leaf_input pin_x y} $leaves {
  dict set chains $name [list $partition_net $leaf_input [expr {$pin_x - 3 * $um}] $y]
}
set counts [dict map {name entry} $chains {expr 1}]
proc build_chains {} {
  dict for {name entry} $::chains {
    delay_chain $name {*}[lrange $entry 0 1] [dict get $::counts $name] {*}[lrange $entry 2 3]
  }
}
build_chains
global_connect

# TREES
# The side strips are 6 to 16 um wide, so a leaf cluster of the tree
# builder's own choice (30 flops within 50 um) is a line of flops 50 um
# long: in run 11 the east strip's leaves reached 78 ps of slew at TT,
# against 60. Clusters of at most 16 flops within 25 um keep the leaf wires
# short.
set_wire_rc -clock -layer M5
detailed_placement
clock_tree_synthesis -root_buf $clock_buffer -buf_list [list $clock_buffer] \
  -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 25 \
  -repair_clock_nets -no_obstruction_aware -clk_nets $tap_nets

# SINGLE-REGISTER CLUSTERS
# The tree builder gives a leaf cluster of one register no buffer and hangs
# the register on the net above, so it is clocked one leaf stage early (36 ps
# at SS and 20 ps at FF in west_1 of run 23). Whether that happens depends on
# the placement: a band of 16 n + 1 registers leaves one over. Every register
# that sits shallower than most registers of its tap joins the nearest leaf
# net of the same tap at their depth.
proc tree_registers {net depth} {
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend registers {*}[tree_registers $output [expr {$depth + 1}]]
      }
    } elseif {[regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $master]} {
      lappend registers [list $iterm $depth]
    }
  }
  return $registers
}

set joined 0
foreach tap_net $tap_nets {
  if {![string match clknet_tap_* $tap_net]} {
    continue
  }
  set registers [tree_registers [$block findNet $tap_net] 0]
  if {![llength $registers]} {
    continue
  }
  set counts_by_depth [dict create]
  foreach entry $registers {
    dict incr counts_by_depth [lindex $entry 1]
  }
  set depth [lindex [lsort -integer -decreasing -stride 2 -index 1 $counts_by_depth] 0]
  set leaf_nets [dict create]
  foreach entry $registers {
    lassign $entry iterm level
    if {$level == $depth} {
      dict set leaf_nets [[$iterm getNet] getName] 1
    }
  }
  foreach entry $registers {
    lassign $entry iterm level
    if {$level >= $depth} {
      continue
    }
    lassign [center [$iterm getInst]] x y
    set best {}
    foreach name [dict keys $leaf_nets] {
      set net [$block findNet $name]
      lassign [center [[$net getFirstOutput] getInst]] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq {} || $distance < [lindex $best 0]} {
        set best [list $distance $net]
      }
    }
    lassign $best distance net
    set old_net [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    puts [format "clock tree %s: %s moved from %s (depth %d) to %s (depth %d), %.1f um from its buffer" \
      $tap_net [[$iterm getInst] getName] [$old_net getName] $level [$net getName] $depth [expr {$distance / double($dbu)}]]
    incr joined
  }
}
puts "$joined registers joined a leaf net of their tap"

# INSERTION
# Each partition's mean register latency at each corner, as its views were
# written.
set insertion {}
foreach partition $partitions {
  foreach corner {ss ff} {
    set report build/$partition/views/reports/${partition}_$corner.txt
    if {![file exists $report] || [catch {exec grep mean_clock_arrival $report} line]} {
      error "no mean clock arrival in $report"
    }
    dict set insertion $partition $corner [lindex $line 1]
  }
}

proc pin_arrival {pin corner} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times clk $corner]} {
    error "no clock arrival at [get_full_name $pin] at $corner"
  }
  return [expr {[dict get $times clk $corner] * 1e12}]
}

# Mean register arrival by region, and over all, at one corner.
proc region_means {corner} {
  set sums [dict create]
  set counts [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set arrival [pin_arrival $pin $corner]
    foreach region [list [region_of {*}[center [$iterm getInst]]] all] {
      if {![dict exists $sums $region]} {
        dict set sums $region 0.0
      }
      dict set sums $region [expr {[dict get $sums $region] + $arrival}]
      dict incr counts $region
    }
  }
  return [dict map {region sum} $sums {expr {$sum / [dict get $counts $region]}}]
}

# BALANCE
# Every region's registers should be clocked at one common mean, and every
# partition pin exactly its insertion ahead of it (design review R11), at
# both corners. Each branch's error at a corner is counted in chain cells of
# that corner, and a branch takes the cells that cancel the mean of its two
# errors: in run 12 the balance was set at SS alone, and the north strip's
# registers came out 19 ps late at FF. The clock wires in the strips come
# out slower on a global route than on the placement estimate, so the
# balance is judged on a global route, as the next stage will see it.
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-$top_layer 0.25
open_top_layer_over_partitions
set cell_delay [dict create ss 14.0 ff 9.0]
set region_names [dict keys $tap_inputs]
for {set round 0} {$round < 8} {incr round} {
  detailed_placement
  global_route -allow_congestion
  estimate_parasitics -global_routing

  set arrivals [dict create]
  foreach corner {ss ff} {
    set means [region_means $corner]
    foreach region $region_names {
      dict set arrivals $corner $region [dict get $means $region]
    }
    foreach {name partition_net leaf_input pin_x y} $leaves {
      set partition [[[$block findInst $name] getMaster] getName]
      dict set arrivals $corner $name [expr {[pin_arrival [get_pins $name/clk] $corner] \
        + [dict get $insertion $partition $corner]}]
    }
  }

  # The delay of a chain cell at each corner is measured from the branches
  # that changed.
  if {$round > 0} {
    foreach corner {ss ff} {
      set ratios {}
      dict for {name arrival} [dict get $arrivals $corner] {
        set cells [expr {[dict get $counts $name] - [dict get $last_counts $name]}]
        if {$cells != 0} {
          lappend ratios [expr {($arrival - [dict get $last_arrivals $corner $name]) / $cells}]
        }
      }
      if {[llength $ratios]} {
        dict set cell_delay $corner [expr {max(5.0, min(40.0, [lindex [lsort -real $ratios] [expr {[llength $ratios] / 2}]]))}]
      }
    }
  }
  set last_arrivals $arrivals
  set last_counts $counts

  # The target at each corner is the latest branch that holds a single chain
  # cell, since no branch can be made earlier than that.
  set targets [dict create ss 0.0 ff 0.0]
  foreach corner {ss ff} {
    dict for {name arrival} [dict get $arrivals $corner] {
      if {[dict get $counts $name] == 1} {
        dict set targets $corner [expr {max([dict get $targets $corner], $arrival)}]
      }
    }
  }
  set errors [dict create]
  dict for {name count} $counts {
    set cells 0.0
    foreach corner {ss ff} {
      set error [expr {[dict get $arrivals $corner $name] - [dict get $targets $corner]}]
      dict set errors $name $corner [format %.1f $error]
      set cells [expr {$cells + $error / [dict get $cell_delay $corner] / 2.0}]
    }
    dict set errors $name cells [format %.2f $cells]
  }
  puts [format "balance round %d: targets %.1f ps (ss) %.1f ps (ff), cell %.1f ps (ss) %.1f ps (ff)" $round \
    [dict get $targets ss] [dict get $targets ff] [dict get $cell_delay ss] [dict get $cell_delay ff]]
  puts "  counts $counts"
  puts "  errors $errors"

  # A branch within three quarters of a cell of its target stays, so that
  # the rounds do not swing a cell back and forth.
  set changed 0
  dict for {name error} $errors {
    set cells [dict get $error cells]
    if {abs($cells) < 0.75} {
      continue
    }
    set extra [expr {int(round(-$cells))}]
    set count [expr {max(1, [dict get $counts $name] + $extra)}]
    if {$count != [dict get $counts $name]} {
      dict set counts $name $count
      set changed 1
    }
  }
  if {!$changed} {
    break
  }
  build_chains
  global_connect
}
if {$changed} {
  puts "WARNING the clock balance did not settle in $round rounds"
}

# The result at both corners goes into the report.
set file [open $reports/cts_partition_clock.txt w]
puts $file [format "%-22s %6s %10s %10s %8s" branch corner arrival target error]
foreach corner {ss ff} {
  set means [region_means $corner]
  set mean [dict get $means all]
  foreach region $region_names {
    puts $file [format "%-22s %6s %10.1f %10.1f %8.1f" $region $corner [dict get $means $region] $mean \
      [expr {[dict get $means $region] - $mean}]]
  }
  foreach {name partition_net leaf_input pin_x y} $leaves {
    set partition [[[$block findInst $name] getMaster] getName]
    set target [expr {$mean - [dict get $insertion $partition $corner]}]
    set arrival [pin_arrival [get_pins $name/clk] $corner]
    puts $file [format "%-22s %6s %10.1f %10.1f %8.1f" $name $corner $arrival $target [expr {$arrival - $target}]]
  }
  puts $file [format "registers %s mean %.1f" $corner $mean]
}
puts $file "delay_cells $counts"
close $file
puts [exec cat $reports/cts_partition_clock.txt]

# PROPAGATED CONSTRAINTS
# Timing is repaired on the global route in the next stage.
set ::clock_tree_built 1
read_constraints
detailed_placement
check_placement -verbose -report_file_name $reports/cts_check.txt
global_connect

# REPORTS
global_route -allow_congestion
estimate_parasitics -global_routing
report_clock_skew -setup > $reports/cts_skew.txt
report_clock_skew -hold >> $reports/cts_skew.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/cts_hold_paths.txt
set boundary [get_pins -of_objects [get_cells [lmap inst [partition_insts] {$inst getName}]]]
file delete $reports/cts_boundary.txt
foreach corner {ss ff} {
  foreach delay {max min} {
    report_checks -corner $corner -path_delay $delay -through $boundary -group_path_count 10 -format end \
      >> $reports/cts_boundary.txt
  }
}
write_stage_reports cts
write_corner_slack $reports/cts_corners.txt

set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
write_db $build/8_cts.odb
