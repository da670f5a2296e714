source flow/pjc_top/setup.tcl

read_physical
read_partition_physical
read_libraries
read_partition_libraries
read_verilog $build/1_synth.v
link_design $level

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# GRID
# Partitions stand on 0.432 um in x and 2.16 um in y, where the site, the
# rows and the M3, M4 and M5 tracks of both levels line up, so every
# partition pin lies on a track of the top.
set margin 1.08
set step_x 0.432
set step_y 2.16
set halo 1.08

# STRIPS AND CHANNELS
# The west strip is set by routing rather than cells: all 640 staged bits
# run north in it to the pilot selector beside the estimator.
set west_strip 16.0                    ;# input registers and pilot selector
set east_strip 6.48                    ;# output registers
set north_strip 8.0                    ;# configuration decoder and timing-recovery registers
set channel 6.0                        ;# least gap, rounded up to the y step

# PARTITIONS
set slices {}
set estimators {}
foreach inst [partition_insts] {
  switch [[$inst getMaster] getName] {
    pjc_slice     { lappend slices $inst }
    pjc_estimator { lappend estimators $inst }
    default       { error "unexpected block [$inst getName]" }
  }
}
if {[llength $slices] != 4 || [llength $estimators] != 1} {
  error "pjc_top expects 4 slices and 1 estimator, found [llength $slices] and [llength $estimators]"
}
set estimator [lindex $estimators 0]

set slice_master [[lindex $slices 0] getMaster]
set estimator_master [$estimator getMaster]
set partition_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]
set estimator_height [expr {[$estimator_master getHeight] / double($dbu)}]
if {[$estimator_master getWidth] != [$slice_master getWidth]} {
  error "the estimator is [expr {[$estimator_master getWidth] / double($dbu)}] um wide, the slices $partition_width um"
}

# STACK
# Slice 0 is at the south, the estimator on top. Each partition starts on
# the y step at least one channel above the previous one.
set x [snap_up [expr {$margin + $west_strip}] $step_x]
set y [snap_up [expr {$margin + $channel}] $step_y]
set locations {}
foreach inst $slices {
  lappend locations $inst $y
  set y [snap_up [expr {$y + $slice_height + $channel}] $step_y]
}
lappend locations $estimator $y

set channel_limit 12.0
set top_edge $margin
foreach {inst bottom} $locations {
  if {$bottom - $top_edge > $channel_limit} {
    error [format "the channel below %s is %.2f um, more than %.0f um" [$inst getName] [expr {$bottom - $top_edge}] $channel_limit]
  }
  set top_edge [expr {$bottom + [[$inst getMaster] getHeight] / double($dbu)}]
}

# OUTLINE
# The die is frozen at RTL freeze. The strips and the stack must still fit
# inside it exactly as they did then.
set die_width 174.96
set die_height 309.96
set stack_width [snap_up [expr {$x + $partition_width + $east_strip + $margin}] $step_x]
set stack_height [snap_up [expr {$y + $estimator_height + $north_strip + $margin}] 0.27]
if {abs($stack_width - $die_width) > 1e-6 || abs($stack_height - $die_height) > 1e-6} {
  error [format "the partitions and strips need %.3f x %.3f um, the frozen die is %.2f x %.2f um" \
    $stack_width $stack_height $die_width $die_height]
}

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

foreach {inst bottom} $locations {
  $inst setOrient R0
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($bottom * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "partition %-12s %-14s at %.3f %.3f R0" [$inst getName] [[$inst getMaster] getName] $x $bottom]
}

# Top cells stay in the strips and channels, and a halo keeps them off the
# partition pins.
set halo_dbu [expr {round($halo * $dbu)}]
foreach inst [partition_insts] {
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
    [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]
}

# PINS
source flow/pjc_top/pins.tcl

# TAPS
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo \
  -halo_width_y $halo

# TIE CELLS
foreach {cell port} {TIELOx1_ASAP7_75t_R L TIEHIx1_ASAP7_75t_R H} {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout $library/$cell/$port
}

# RESET SYNCHRONIZER
# srst_n gates the configuration outputs at the north pins and resets the
# input stage and every partition down to slice 0 at the south, and no wire
# crosses a partition. The synchronizer is fixed in the west strip, a little
# above half height, so that both ends are reached through the strip. Left
# to the placer, it stood in a south channel and the north outputs missed
# by 250 ps. In the north strip, slice 0's srst_n missed by 130 ps.
set west_box [dict get [top_regions] west]
set row_height [expr {round(0.27 * $dbu)}]
set sync_y [expr {round([lindex $west_box 1] + 0.55 * ([lindex $west_box 3] - [lindex $west_box 1]))}]
set sync_y [expr {$sync_y - ($sync_y - [[$block getCoreArea] yMin]) % $row_height}]
set sync_x [expr {[lindex $west_box 2] - round(6.0 * $dbu)}]
set sync_x [expr {$sync_x - $sync_x % round(0.054 * $dbu)}]
set synchronizer {}
foreach inst [$block getInsts] {
  if {[string match u_reset_sync.* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
    lappend synchronizer $inst
  }
}
if {[llength $synchronizer] != 2} {
  error "expected the 2 flops of the reset synchronizer, found [llength $synchronizer]"
}
set sync_orient {}
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] == $sync_y} {
    set sync_orient [$row getOrient]
  }
}
if {$sync_orient eq {}} {
  error "no row starts at [expr {$sync_y / double($dbu)}] um for the reset synchronizer"
}
# They go in after the taps, which would otherwise cut the row round them,
# on the first free sites.
proc occupied {block x y width} {
  foreach other [$block getInsts] {
    set box [$other getBBox]
    if {[$other isPlaced] && $y >= [$box yMin] && $y < [$box yMax] \
        && $x < [$box xMax] && [$box xMin] < $x + $width} {
      return 1
    }
  }
  return 0
}
foreach inst $synchronizer {
  set width [[$inst getMaster] getWidth]
  while {[occupied $block $sync_x $sync_y $width]} {
    incr sync_x [expr {round(0.054 * $dbu)}]
  }
  $inst setOrient $sync_orient
  $inst setLocation $sync_x $sync_y
  $inst setPlacementStatus FIRM
  incr sync_x [expr {$width + round(0.216 * $dbu)}]
}

# HANDSHAKE SYNCHRONIZER
# The copy that gates cfg_in_ready and cfg_out_valid is fixed three rows
# below the north edge of the core, beside the rst_n pin, so that the fall of
# rst_n reaches those outputs within what its budget leaves.
set reset_pin [[lindex [[$block findBTerm rst_n] getBPins] 0] getBBox]
set handshake_x [expr {[$reset_pin xMin] + round(1.0 * $dbu)}]
set handshake_x [expr {$handshake_x - $handshake_x % round(0.054 * $dbu)}]
set handshake_y [expr {[[$block getCoreArea] yMax] - 4 * $row_height}]
set handshake_y [expr {$handshake_y - ($handshake_y - [[$block getCoreArea] yMin]) % $row_height}]
set handshake {}
foreach inst [$block getInsts] {
  if {[string match u_handshake_reset_sync.* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
    lappend handshake $inst
  }
}
if {[llength $handshake] != 2} {
  error "expected the 2 flops of the handshake synchronizer, found [llength $handshake]"
}
set handshake_orient {}
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] == $handshake_y} {
    set handshake_orient [$row getOrient]
  }
}
if {$handshake_orient eq {}} {
  error "no row starts at [expr {$handshake_y / double($dbu)}] um for the handshake synchronizer"
}
foreach inst $handshake {
  set width [[$inst getMaster] getWidth]
  while {[occupied $block $handshake_x $handshake_y $width]} {
    incr handshake_x [expr {round(0.054 * $dbu)}]
  }
  $inst setOrient $handshake_orient
  $inst setLocation $handshake_x $handshake_y
  $inst setPlacementStatus FIRM
  incr handshake_x [expr {$width + round(0.216 * $dbu)}]
}

# PARTITION CHAIN STAGES
# The flops that start and end each partition chain are fixed beside the
# south scan pins, two and three rows above the core's edge. Left to the
# placer, the estimator's end flop stood in its own channel, and the route
# down to its pin cost 740 ps on the clock-tree stage's estimate.
# The flop whose QN drives a net, through inverters and buffers.
proc flop_behind {net} {
  for {set depth 0} {$depth < 4} {incr depth} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq {}} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master] && [[$driver getMTerm] getName] eq "QN"} {
      return $inst
    }
    if {![regexp {^(INV|BUF)} $master]} {
      return {}
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

set chain_starts {}
set chain_ends {}
set partition_chains 0
foreach partition [partition_insts] {
  foreach iterm [$partition getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {![string match {scan_*} $pin] || $net eq "NULL"} {
      continue
    }
    if {[string match {scan_out\[*} $pin]} {
      incr partition_chains
      foreach load [$net getITerms] {
        if {[[$load getMTerm] getName] eq "D" && [string match DFF* [[[$load getInst] getMaster] getName]]} {
          lappend chain_ends [$load getInst]
        }
      }
    } elseif {[string match {scan_in\[*} $pin]} {
      set flop [flop_behind $net]
      if {$flop eq {}} {
        error "[$partition getName]/$pin is not driven by a flop"
      }
      set source [[$flop findITerm D] getNet]
      if {$source eq "NULL" || ![llength [lsearch -all -glob [lmap bterm [$source getBTerms] {$bterm getName}] {scan_in\[*}]]} {
        error "[$flop getName] feeds [$partition getName]/$pin but takes no scan_in port"
      }
      lappend chain_starts $flop
    }
  }
}
foreach {kind flops} [list start $chain_starts end $chain_ends] {
  if {[llength $flops] != $partition_chains} {
    error "found [llength $flops] flops at the $kind of the partitions' chains, expected $partition_chains"
  }
}

# The scan swap puts the wider SDFHx1 in the same place.
set site [expr {round(0.054 * $dbu)}]
set stage_width [expr {[[[ord::get_db] findMaster SDFHx1_ASAP7_75t_R] getWidth] + $site}]
set core [$block getCoreArea]
set stage_rows [list [expr {[$core yMin] + 2 * $row_height}] [expr {[$core yMin] + 3 * $row_height}]]
set per_row [expr {($partition_chains + 1) / 2}]
set start_x [expr {[[[$block findBTerm {scan_in[4]}] getBBox] xMin] - $per_row * $stage_width}]
set end_x [[[$block findBTerm {scan_out[4]}] getBBox] xMin]
foreach {flops first_x} [list $chain_starts $start_x $chain_ends $end_x] {
  set index 0
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops] {
    set y [lindex $stage_rows [expr {$index / $per_row}]]
    if {$index % $per_row == 0} {
      set x [expr {$first_x - ($first_x - [$core xMin]) % $site}]
    }
    set orient {}
    foreach row [$block getRows] {
      if {[[$row getBBox] yMin] == $y} {
        set orient [$row getOrient]
      }
    }
    while {[occupied $block $x $y $stage_width]} {
      incr x $site
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr x $stage_width
    incr index
  }
}

# REPORTS
# Utilization counts the top's own cells over the core less the partitions.
set core [$block getCoreArea]
set cell_area 0.0
set partition_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set partition_area [expr {$partition_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {$cell_area / ([$core dx] * [$core dy] / double($dbu * $dbu) - $partition_area)}]
set file [open $reports/floorplan.txt w]
puts $file [format "die_um %.3f %.3f" $die_width $die_height]
puts $file [format "core_um %.3f %.3f" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts $file [format "cell_area_um2 %.1f" $cell_area]
puts $file [format "utilization_pct %.1f" [expr {100 * $utilization}]]
foreach inst [partition_insts] {
  set box [$inst getBBox]
  puts $file [format "partition %s %s %.3f %.3f %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] [$inst getOrient]]
}
dict for {name box} [top_regions] {
  lassign $box x1 y1 x2 y2
  puts $file [format "region %s %.3f %.3f %.3f %.3f" $name \
    [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}]]
}
close $file
puts [exec cat $reports/floorplan.txt]

read_constraints
write_stage_reports floorplan

write_db $build/2_floorplan.odb
