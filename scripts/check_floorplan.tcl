set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

proc figure {name value} {
  puts [format "%-34s %s" $name $value]
}

proc stop {message} {
  puts "ERROR $message"
  puts "FLOORPLAN CHECK FAIL"
  exit 1
}

# Area of the standard cells in um2, by kind: taps, fill and spares apart from the logic.
proc cell_areas {block} {
  set scale [expr {double([$block getDbUnitsPerMicron]) ** 2}]
  set areas [dict create logic 0.0 spare 0.0 physical 0.0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {[$master getWidth] * [$master getHeight] / $scale}]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* [$master getType]]} {
      dict set areas physical [expr {[dict get $areas physical] + $area}]
    } elseif {[string match -nocase *spare* [$inst getName]]} {
      dict set areas spare [expr {[dict get $areas spare] + $area}]
    } else {
      dict set areas logic [expr {[dict get $areas logic] + $area}]
    }
  }
  return $areas
}

# A net and every net that buffers or inverters drive from it.
proc buffered_nets {net} {
  set found [list $net]
  for {set index 0} {$index < [llength $found]} {incr index} {
    foreach iterm [[lindex $found $index] getITerms] {
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} continue
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ni $found} {
          lappend found [$output getNet]
        }
      }
    }
  }
  return $found
}

proc inside {x y box} {
  expr {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]}
}

# INPUTS
foreach name {CHECK_DB LEVEL} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set level $::env(LEVEL)
set placed_path $::env(CHECK_DB)
set floorplan_path [file join [file dirname $placed_path] 2_floorplan.odb]
foreach path [list $placed_path $floorplan_path] {
  if {![file isfile $path]} {
    stop "$path is missing"
  }
}

# TARGETS
switch -- $level {
  pjc_slice {
    set target_utilization 52.0
    set top_layer M6
    set chains 4
    set pin_edges {in_* W out_* E slope* N clk S srst_n S scan_* S slice_id* S}
  }
  pjc_estimator {
    set target_utilization 56.0
    set top_layer M6
    set chains 4
    set pin_edges {pw_* {W N} reg_* {W N} step {W N} slope* S estimate* N clk S srst_n S scan_* S}
  }
  pjc_top {
    set target_utilization {}
    set top_layer M7
    set chains 4
    set pin_edges {in_* W out_* E cfg_* N tr_* N clk S rst_n S scan_* S}
  }
  default {
    stop "unknown level $level"
  }
}

read_db $placed_path
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
  stop "$placed_path holds no block named $level"
}
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set um2 [expr {double($dbu) * $dbu}]
figure database $placed_path
figure level $level

# UTILIZATION
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[$core dx] * double([$core dy]) / $um2}]
set macros {}
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + [$box getDX] * double([$box getDY]) / $um2}]
  }
}
figure die_um [format "%.2f x %.2f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
figure core_area_um2 [format %.1f $core_area]
figure macro_area_um2 [format %.1f $macro_area]
set free_area [expr {$core_area - $macro_area}]
if {$free_area <= 0} {
  stop "the macros leave no core area"
}

set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_path
set floorplan_chip [$floorplan_db getChip]
if {$floorplan_chip eq "NULL" || [[$floorplan_chip getBlock] getName] ne $level} {
  stop "$floorplan_path holds no block named $level"
}
set floorplan_block [$floorplan_chip getBlock]
set floorplan_areas [cell_areas $floorplan_block]
set floorplan_utilization [expr {100.0 * [dict get $floorplan_areas logic] / $free_area}]
figure floorplan_cell_area_um2 [format %.1f [dict get $floorplan_areas logic]]
figure floorplan_utilization_pct [format %.2f $floorplan_utilization]

# Core area that macros, halos and hard blockages take together, counted once where they overlap.
set keepout_boxes {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend keepout_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    lappend keepout_boxes [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend keepout_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set xs [list [$core xMin] [$core xMax]]
set ys [list [$core yMin] [$core yMax]]
foreach box $keepout_boxes {
  lassign $box x0 y0 x1 y1
  lappend xs [expr {max([$core xMin], min([$core xMax], $x0))}] [expr {max([$core xMin], min([$core xMax], $x1))}]
  lappend ys [expr {max([$core yMin], min([$core yMax], $y0))}] [expr {max([$core yMin], min([$core yMax], $y1))}]
}
set xs [lsort -integer -unique $xs]
set ys [lsort -integer -unique $ys]
set keepout_area 0.0
for {set i 1} {$i < [llength $xs]} {incr i} {
  set xa [lindex $xs [expr {$i - 1}]]
  set xb [lindex $xs $i]
  for {set j 1} {$j < [llength $ys]} {incr j} {
    set ya [lindex $ys [expr {$j - 1}]]
    set yb [lindex $ys $j]
    foreach box $keepout_boxes {
      lassign $box x0 y0 x1 y1
      if {$xa >= $x0 && $xb <= $x1 && $ya >= $y0 && $yb <= $y1} {
        set keepout_area [expr {$keepout_area + ($xb - $xa) * double($yb - $ya) / $um2}]
        break
      }
    }
  }
}
figure macro_keepout_area_um2 [format %.1f $keepout_area]
figure floorplan_utilization_free_pct [format %.2f \
  [expr {100.0 * [dict get $floorplan_areas logic] / ($core_area - $keepout_area)}]]

set placed_areas [cell_areas $block]
set placed_utilization [expr {100.0 * [dict get $placed_areas logic] / $free_area}]
figure placed_cell_area_um2 [format %.1f [dict get $placed_areas logic]]
figure placed_spare_area_um2 [format %.1f [dict get $placed_areas spare]]
figure placed_physical_area_um2 [format %.1f [dict get $placed_areas physical]]
figure placed_utilization_pct [format %.2f $placed_utilization]

if {[dict get $floorplan_areas logic] <= 0 || [dict get $placed_areas logic] <= 0} {
  fail "no standard cells found"
}
if {$target_utilization ne "" && abs($floorplan_utilization - $target_utilization) > 1.0} {
  fail [format "floorplan utilization %.2f%% is off the target of %.0f%% by more than 1 point" \
    $floorplan_utilization $target_utilization]
}

# MACROS
set blockages {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend blockages [$blockage getBBox]
  }
}
set rows [lmap row [$block getRows] {$row getBBox}]
figure macros [llength $macros]
figure placement_blockages [llength $blockages]

foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    set halo_widths {0 0 0 0}
  } else {
    set halo_widths [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
  }
  figure "macro $name" [format "%s at (%.3f, %.3f) um" $orient \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]

  if {![$inst isPlaced]} {
    fail "macro $name is not placed"
    continue
  }
  if {$orient ni {R0 MY}} {
    fail "macro $name is at $orient, not R0 or MY"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name reaches outside the core"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < $name} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }

  # A side is kept out when no standard cell can sit against it, because of a halo, a hard blockage, another
  # macro, the core edge or a gap in the rows.
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  set width [expr {$x1 - $x0}]
  set height [expr {$y1 - $y0}]
  set sides [dict create \
    west [list [expr {$x0 - 1}] $y0 0 $height [lindex $halo_widths 0]] \
    east [list [expr {$x1 + 1}] $y0 0 $height [lindex $halo_widths 2]] \
    south [list $x0 [expr {$y0 - 1}] $width 0 [lindex $halo_widths 1]] \
    north [list $x0 [expr {$y1 + 1}] $width 0 [lindex $halo_widths 3]]]
  set keepouts {}
  dict for {side probe} $sides {
    lassign $probe x y dx dy halo_width
    if {$halo_width > 0} {
      lappend keepouts [format "%s halo %.2f um" $side [expr {$halo_width / double($dbu)}]]
      continue
    }
    set kinds {}
    foreach fraction {0.25 0.5 0.75} {
      set px [expr {$x + int($fraction * $dx)}]
      set py [expr {$y + int($fraction * $dy)}]
      set kind ""
      if {$px <= [$core xMin] || $px >= [$core xMax] || $py <= [$core yMin] || $py >= [$core yMax]} {
        set kind edge
      }
      foreach blockage $blockages {
        if {$kind eq "" && [inside $px $py $blockage]} {
          set kind blockage
        }
      }
      foreach other $macros {
        if {$kind eq "" && [inside $px $py [$other getBBox]]} {
          set kind macro
        }
      }
      if {$kind eq ""} {
        set kind "no rows"
        foreach row $rows {
          if {[inside $px $py $row]} {
            set kind ""
            break
          }
        }
      }
      if {$kind eq ""} {
        fail "macro $name has no halo or keep-out on its $side side"
        break
      }
      lappend kinds $kind
    }
    lappend keepouts "$side [join [lsort -unique $kinds] /]"
  }
  figure "macro $name keep-out" [join $keepouts ", "]
}

# PINS
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr pins
  set name [$bterm getName]
  set allowed {}
  foreach {pattern edges} $pin_edges {
    if {[string match $pattern $name]} {
      set allowed $edges
      break
    }
  }
  if {$allowed eq ""} {
    fail "pin $name has no edge rule for $level"
    continue
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {![llength $boxes]} {
    fail "pin $name is not placed"
    continue
  }
  foreach box $boxes {
    set layer [$box getTechLayer]
    set routing_level [$layer getRoutingLevel]
    if {$routing_level < 2 || $routing_level > $top_level} {
      fail "pin $name is on [$layer getName]"
    }
    set edges {}
    if {[$box xMin] <= [$die xMin]} { lappend edges W }
    if {[$box xMax] >= [$die xMax]} { lappend edges E }
    if {[$box yMin] <= [$die yMin]} { lappend edges S }
    if {[$box yMax] >= [$die yMax]} { lappend edges N }
    set matched 0
    foreach edge $edges {
      if {$edge in $allowed} {
        set matched 1
      }
    }
    if {![llength $edges]} {
      fail "pin $name is not on the die edge"
    } elseif {!$matched} {
      fail "pin $name is on the $edges edge, not $allowed"
    }
  }
}
figure signal_pins $pins
if {!$pins} {
  fail "no signal pins found"
}

# SIGNAL WIRES
set wired_nets 0
set wire_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set layers {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr wired_nets
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lappend layers [$via getTopLayer]
        } else {
          lappend layers [$shape getTechLayer]
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        lappend layers [$via getTopLayer]
      } else {
        lappend layers [$sbox getTechLayer]
      }
    }
  }
  foreach layer [lsort -unique $layers] {
    dict incr wire_layers [$layer getName]
    set routing_level [$layer getRoutingLevel]
    if {$routing_level < 2 || $routing_level > $top_level} {
      fail "net [$net getName] has a wire on [$layer getName]"
    }
  }
}
figure wired_signal_nets $wired_nets
figure signal_wire_layers [expr {[dict size $wire_layers] ? $wire_layers : "none"}]

# FLOPS
# Synchronizer flops are the plain flops that the rst_n port resets, since synthesis may rename them.
set reset_nets {}
set reset_port [$block findBTerm rst_n]
if {$reset_port ne "NULL" && [$reset_port getNet] ne "NULL"} {
  set reset_nets [buffered_nets [$reset_port getNet]]
}
set scan_flops {}
set plain_flops 0
set synchronizer_flops 0
set latches 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    lappend scan_flops $inst
  } elseif {[regexp {^(DFF|SDF|ASYNC_DFF)} $master]} {
    set reset_pins 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] in $reset_nets} {
        incr reset_pins
      }
    }
    if {$reset_pins} {
      incr synchronizer_flops
    } else {
      incr plain_flops
      if {$plain_flops <= 10} {
        fail "flop [$inst getName] is a $master, not a scan flop"
      }
    }
  } elseif {[regexp {^(DHL|DLL)} $master]} {
    incr latches
  }
}
figure scan_flops [llength $scan_flops]
figure non_scan_flops $plain_flops
figure synchronizer_flops $synchronizer_flops
figure latches $latches
if {![llength $scan_flops]} {
  fail "no scan flops found"
}
if {$plain_flops > 10} {
  fail "[expr {$plain_flops - 10}] more flops are not scan flops"
}
if {$level eq "pjc_top" && $synchronizer_flops != 4} {
  fail "the two reset synchronizers have $synchronizer_flops flops, not 4"
}

# SCAN CHAINS
# Follow each chain from its scan_in port through SI and QN, and through any buffers or inverters the flow put
# on it, to a scan_out port.
set on_chain {}
set chain_lengths {}
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
  set net [$bterm getNet]
  set length 0
  set end ""
  while {$end eq ""} {
    set next {}
    foreach current [buffered_nets $net] {
      foreach out [$current getBTerms] {
        if {[string match scan_out* [$out getName]]} {
          set end [$out getName]
        }
      }
      foreach iterm [$current getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
          lappend next [$iterm getInst]
        }
      }
    }
    if {$end ne "" || ![llength $next]} break
    if {[llength $next] > 1} {
      fail "scan chain from [$bterm getName] branches at [[lindex $next 0] getName]"
      break
    }
    set flop [lindex $next 0]
    if {[dict exists $on_chain [$flop getName]]} {
      fail "scan chain from [$bterm getName] meets [$flop getName] twice"
      break
    }
    dict set on_chain [$flop getName] 1
    incr length
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} break
  }
  if {$length} {
    lappend chain_lengths $length
    if {$end eq ""} {
      fail "scan chain from [$bterm getName] ends after $length flops without reaching a scan_out port"
    }
  }
}
figure scan_chains [llength $chain_lengths]
figure scan_chain_lengths [expr {[llength $chain_lengths] ? [lsort -integer $chain_lengths] : "none"}]
if {![llength $chain_lengths]} {
  puts "note: no chain is stitched in this database"
} else {
  if {[llength $chain_lengths] != $chains} {
    fail "[llength $chain_lengths] scan chains are stitched, not $chains"
  }
  set loose [expr {[llength $scan_flops] - [dict size $on_chain]}]
  figure scan_flops_off_chain $loose
  if {$loose} {
    fail "$loose scan flops are on no chain"
  }
}

# PLACEMENT
set unplaced {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    lappend unplaced [$inst getName]
  }
}
figure instances [llength [$block getInsts]]
figure unplaced_instances [llength $unplaced]
if {[llength $unplaced]} {
  fail "[llength $unplaced] instances are not placed, first [lindex $unplaced 0]"
}

if {[llength $failures]} {
  puts "FLOORPLAN CHECK FAIL ([llength $failures] problems)"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
exit 0
