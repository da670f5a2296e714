source flow/setup.tcl

set partitions {pjc_slice pjc_estimator}

# PARTITION VIEWS
# The top sees each partition as its abstract and its slow timing model.
proc read_partition_physical {} {
  foreach partition $::partitions {
    read_lef build/$partition/views/$partition.lef
  }
}

proc read_partition_libraries {} {
  foreach partition $::partitions {
    read_liberty build/$partition/views/$partition.ss.lib
  }
}

proc partition_insts {} {
  set insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      lappend insts $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts]
}

# REGIONS
# The strips and channels are found from the placed partitions: the west
# and east strips over the full height, the north strip above the top
# partition, and a channel below each partition.
proc top_regions {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [partition_insts] {
    set box [$inst getBBox]
    lappend boxes [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [$inst getName]]
  }
  set boxes [lsort -integer -index 0 $boxes]
  set left [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 2}]]
  set right [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]

  set regions [list \
    west [list [$core xMin] [$core yMin] $left [$core yMax]] \
    east [list $right [$core yMin] [$core xMax] [$core yMax]]]
  set bottom [$core yMin]
  foreach box $boxes {
    lassign $box y1 y2 x1 x2 name
    lappend regions "channel_$name" [list $left $bottom $right $y1]
    set bottom $y2
  }
  lappend regions north [list $left $bottom $right [$core yMax]]
  return $regions
}

# Utilization of each region: cell area over the row area left free by the
# halos, with every cell counted in the region that holds its centre.
proc report_regions {file_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set regions [top_regions]
  set file [open $file_name w]
  puts $file [format "%-22s %9s %9s %9s %7s" region width_um height_um cells_um2 util]
  dict for {name box} $regions {
    lassign $box x1 y1 x2 y2
    set rows 0.0
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      set dx [expr {min($x2, [$row_box xMax]) - max($x1, [$row_box xMin])}]
      set dy [expr {min($y2, [$row_box yMax]) - max($y1, [$row_box yMin])}]
      if {$dx > 0 && $dy > 0} {
        set rows [expr {$rows + double($dx) * $dy}]
      }
    }
    set cells 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {![string match CORE* [$master getType]] || ![$inst isPlaced]} {
        continue
      }
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
        set cells [expr {$cells + double([$master getWidth]) * [$master getHeight]}]
      }
    }
    puts $file [format "%-22s %9.2f %9.2f %9.1f %6.1f%%" $name \
      [expr {($x2 - $x1) / double($dbu)}] [expr {($y2 - $y1) / double($dbu)}] \
      [expr {$cells / $dbu / $dbu}] [expr {$rows > 0 ? 100.0 * $cells / $rows : 0.0}]]
  }
  close $file
  puts [exec cat $file_name]
}

# TOP LAYER OVER THE PARTITIONS
# The global router closes its top layer over every block that obstructs
# the layer below it, and the partitions obstruct M1 to M6, so with M7 on
# top no wire crossed a partition (run 11: every crossing net went round
# through the west strip). Global routes therefore end on M8, held at zero
# capacity, and detailed routing keeps to M7.
proc open_top_layer_over_partitions {} {
  set_routing_layers -signal M2-M8 -clock M4-$::top_layer
  set_global_routing_layer_adjustment M8 1.0
}

proc check_guide_layers {} {
  set block [ord::get_db_block]
  set limit [[[ord::get_db_tech] findLayer $::top_layer] getRoutingLevel]
  set guides 0
  set above 0
  foreach net [$block getNets] {
    foreach guide [$net getGuides] {
      incr guides
      if {[[$guide getLayer] getRoutingLevel] > $limit} {
        incr above
      }
    }
  }
  if {$guides == 0} {
    error "no global route guides to check"
  }
  if {$above} {
    error "$above of $guides global route guides lie above $::top_layer"
  }
  puts "$guides global route guides, none above $::top_layer"
}

# PORT REFERENCE
# The SDC refers every port to the register whose clock arrival lies
# nearest the mean at every corner, and it picks that register on the
# arrivals of the moment it is read. Read before any wire was known, as the
# ECO and final stages did, it picked a register 33 ps (SS) and 35 ps (FF)
# after the means of the routed top of run 12, where sign-off, one corner a
# session on extracted wires, picks one at each mean: the ECO passed input
# hold at +6.2 ps that sign-off missed by 24.7 ps. With the extracted wires
# read first, the same database picked a register 2.0 ps (SS) and 2.6 ps
# (FF) off the means. The stages therefore load wires before the SDC:
# extracted ones where the database is routed, the placement estimate
# before that.
proc load_wires_for_constraints {{routed {}}} {
  if {$routed ne {}} {
    set name [file rootname [file tail $routed]]
    set spef $::build/${name}_reference.spef
    set log $::build/logs/extract_${name}_reference.log
    set ::env(ECO_EXTRACT) $routed
    set ::env(ECO_SPEF) $spef
    set failed [catch {exec openroad -no_init -exit flow/eco.tcl >& $log}]
    unset ::env(ECO_EXTRACT) ::env(ECO_SPEF)
    if {$failed || ![file isfile $spef]} {
      error "extraction of $routed failed, see $log"
    }
    foreach corner {ss ff} {
      read_spef -corner $corner $spef
    }
  } else {
    source $::platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
}

# The offset of the register that the SDC picked from each corner's mean
# clock arrival, in ps, written to a report. Returns the largest.
proc report_port_reference {file_name} {
  set chosen [array names ::clock_arrival::chosen clk,*]
  if {[llength $chosen] != 1} {
    error "expected one reference register for clk, found [llength $chosen]"
  }
  set pin $::clock_arrival::chosen([lindex $chosen 0])
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  set file [open $file_name w]
  set largest 0.0
  foreach corner {ss ff} {
    if {![dict exists $times clk $corner]} {
      close $file
      error "no clock arrival at the reference register at $corner"
    }
    set arrival [expr {[dict get $times clk $corner] * 1e12}]
    set mean [mean_clock_arrival clk $corner]
    set offset [expr {$arrival - $mean}]
    set largest [expr {max($largest, abs($offset))}]
    puts $file [format "%s reference %s arrival %.1f mean %.1f offset %+.1f ps" \
      $corner [get_full_name $pin] $arrival $mean $offset]
  }
  close $file
  puts [exec cat $file_name]
  return $largest
}
