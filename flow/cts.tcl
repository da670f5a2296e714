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
read_db $build/7_stitch.odb
read_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set clock_buffer BUFx12f_ASAP7_75t_R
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

proc clock_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    set clock_pin [[$inst getMaster] findMTerm CLK]
    if {$clock_pin eq "NULL" || [[$inst getMaster] getType] eq "BLOCK"} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL"} {
      dict incr nets $net
    }
  }
  return [dict keys $nets]
}

# SRAM CLOCKS
# The tree builder gives macros a tree of their own, which clocks them well
# apart from the registers around them. Their clock pins come off before the
# tree is built and go back onto the register tree after it.
set register_nets [clock_nets]
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] in $register_nets} {
      lappend macro_clocks [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}
puts "macro clock pins taken off the tree: [llength $macro_clocks]"

# TREE
# Clock wires are estimated on M5, whose resistance is well below the
# platform default for clocks. The builder is not obstruction aware, because
# that mode pushes a branch buffer that falls on an SRAM to the far side of
# it, which left the slice's west leaves 35 ps late. Buffers are legalized
# with the repair cells instead.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $clock_buffer -buf_list [list $clock_buffer] \
  -sink_clustering_enable -repair_clock_nets -no_obstruction_aware

set root [[$block findBTerm clk] getNet]
set leaves {}
foreach net [clock_nets] {
  if {$net eq $root} {
    error "flops are left on the clock root net [$net getName]"
  }
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [[$driver getMaster] getName] eq $clock_buffer} {
      lappend leaves [list $driver {*}[$driver getLocation]]
    }
  }
}

# A leaf serves a macro only if it hangs below the net that clocked the macro
# before, so that a gated macro stays behind its gate.
proc below {net ancestor} {
  while {$net ne $ancestor} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {} || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}

# Each SRAM clock pin loads 25 fF, more than a whole leaf of flops. It gets a
# leaf buffer of its own, driven from the same branch as the nearest register
# leaf, so that it is clocked with those registers.
set buffer_master [$db findMaster $clock_buffer]
set dbu [$block getDbUnitsPerMicron]
set index 0
foreach entry $macro_clocks {
  lassign $entry iterm source
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest {}
  set best inf
  foreach leaf $leaves {
    lassign $leaf driver leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best && [below [[$driver findITerm A] getNet] $source]} {
      set best $distance
      set nearest $driver
    }
  }
  if {$nearest eq {}} {
    error "no register leaf below [$source getName] for [[$iterm getInst] getName]"
  }
  set branch [[$nearest findITerm A] getNet]

  set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$index]
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $branch
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  set macro_box [[$iterm getInst] getBBox]
  if {$x < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set buffer_x [expr {[$macro_box xMin] - [$buffer_master getWidth] - round(1.0 * $dbu)}]
  } else {
    set buffer_x [expr {[$macro_box xMax] + round(1.0 * $dbu)}]
  }
  $buffer setLocation $buffer_x [expr {$y - $y % round(0.27 * $dbu)}]
  $buffer setPlacementStatus PLACED
  puts [format "%s/%s on %s, beside leaf %s" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$net getName] [$nearest getName]]
  incr index
}
global_connect

# Spare flops must end up on leaves like any other register.
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match spare_*_sdfhx1 [$inst getName]]} {
    if {[[$inst findITerm CLK] getNet] eq $root} {
      error "spare flop [$inst getName] is on the clock root"
    }
    incr spare_flops
  }
}
puts "spare flops on clock leaves: $spare_flops"

# PROPAGATED CONSTRAINTS
# The port delays count from the mean register arrival, which exists only
# once the tree is built.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

write_corner_slack $reports/cts_before_repair.txt

# REPAIR
# The scan flops may be upsized and swapped in Vt like any other cell,
# because a weak QN starts the worst slice paths. Every size has the same
# pins, and the falling-edge SDFL stays barred.
unset_dont_use [get_lib_cells */SDFHx*]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
detailed_placement
check_placement -verbose -report_file_name $reports/cts_check.txt
global_connect

# REPORTS
estimate_parasitics -placement
report_clock_skew -setup > $reports/cts_skew.txt
report_clock_skew -hold >> $reports/cts_skew.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/cts_hold_paths.txt
write_stage_reports cts
write_corner_slack $reports/cts_corners.txt

write_db $build/8_cts.odb
