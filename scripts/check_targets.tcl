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
  puts "TARGETS CHECK FAIL"
  exit 1
}

proc percent {part whole} {
  expr {$whole > 0 ? 100.0 * $part / $whole : 0.0}
}

# Taps, fillers, decaps, end caps and antenna diodes carry no logic.
proc physical {master} {
  set type [$master getType]
  expr {$type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* $type] ||
    [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}
}

proc buffer {master} {
  regexp {^(BUF|INV|HB|CKINV)} [$master getName]
}

proc plain {name} {
  string map {\\ {}} $name
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc drivers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend found [$iterm getInst]
    }
  }
  return $found
}

# INPUTS
foreach name {CHECK_DB LEVEL} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set level $::env(LEVEL)
set path $::env(CHECK_DB)
if {$level ni {pjc_slice pjc_estimator pjc_top}} {
  stop "unknown level $level"
}
if {![file isfile $path]} {
  stop "$path is missing"
}

# TARGETS
set slvt_limit 35.0
set spare_share_limit 2.5
set spare_reach 25.0
set spare_types {INVx1 NAND2xp5 NOR2xp33 AOI22xp5 OAI22xp5 XOR2xp5 SDFHx1}
set channel_limit 12.0

read_db $path
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
  stop "$path holds no block named $level"
}
set dbu [$block getDbUnitsPerMicron]
set um2 [expr {double($dbu) * $dbu}]
figure database $path
figure level $level

# CELLS
set logic {}
set spares {}
set blocks {}
set areas [dict create logic 0.0 spare 0.0 physical 0.0 slvt 0.0]
set slvt_cells 0
set physical_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend blocks $inst
    continue
  }
  set area [expr {[$master getWidth] * double([$master getHeight]) / $um2}]
  if {[physical $master]} {
    incr physical_cells
    dict set areas physical [expr {[dict get $areas physical] + $area}]
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    lappend spares $inst
    dict set areas spare [expr {[dict get $areas spare] + $area}]
  } else {
    lappend logic $inst
    dict set areas logic [expr {[dict get $areas logic] + $area}]
  }
  if {[string match *_SL* [$master getName]]} {
    incr slvt_cells
    dict set areas slvt [expr {[dict get $areas slvt] + $area}]
  }
}
set cells [expr {[llength $logic] + [llength $spares]}]
set cell_area [expr {[dict get $areas logic] + [dict get $areas spare]}]
figure standard_cells $cells
figure logic_cells [llength $logic]
figure spare_cells [llength $spares]
figure physical_cells $physical_cells
figure logic_area_um2 [format %.1f [dict get $areas logic]]
figure spare_area_um2 [format %.1f [dict get $areas spare]]
figure physical_area_um2 [format %.1f [dict get $areas physical]]
if {![llength $logic]} {
  stop "no standard cells found"
}

# SLVT SHARE
set slvt_share [percent $slvt_cells $cells]
figure slvt_cells $slvt_cells
figure slvt_share_pct [format %.2f $slvt_share]
figure slvt_area_share_pct [format %.2f [percent [dict get $areas slvt] $cell_area]]
if {$slvt_share > $slvt_limit} {
  fail [format "SLVT cells are %.2f%% of the standard cells, more than %.0f%%" $slvt_share $slvt_limit]
}

# UTILIZATION
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $um2}]
set block_area 0.0
foreach inst $blocks {
  set box [$inst getBBox]
  set block_area [expr {$block_area + [$box getDX] * double([$box getDY]) / $um2}]
}
figure core_area_um2 [format %.1f $core_area]
figure macro_area_um2 [format %.1f $block_area]
figure final_utilization_pct [format %.2f [percent $cell_area [expr {$core_area - $block_area}]]]

# SPARE AREA AND TYPES
set spare_gate_area 0.0
set positions [dict create]
set spare_flops {}
foreach type $spare_types {
  dict set positions $type {}
}
# Repair may give a spare flop a stronger drive, since it drives a link of a
# scan chain: an SDFHx2 there is still the spare flop of its cluster. Spare
# gates are dont_touch and keep their size.
proc spare_type_pattern {type} {
  if {$type eq "SDFHx1"} {
    return {SDFHx[0-9]*_ASAP7_*}
  }
  return ${type}_ASAP7_*
}
foreach inst $spares {
  set master [$inst getMaster]
  foreach type $spare_types {
    if {[string match [spare_type_pattern $type] [$master getName]]} {
      dict lappend positions $type [centre $inst]
      set spare_gate_area [expr {$spare_gate_area + [$master getWidth] * double([$master getHeight]) / $um2}]
      if {$type eq "SDFHx1"} {
        lappend spare_flops $inst
      }
    }
  }
}
# The share counts the spare gates and flops only. The tie cell of each cluster feeds their inputs and is no
# spare itself.
set spare_share [percent $spare_gate_area [dict get $areas logic]]
figure spare_share_pct [format %.2f $spare_share]
figure spare_share_with_ties_pct [format %.2f [percent [dict get $areas spare] [dict get $areas logic]]]
if {$spare_share < $spare_share_limit} {
  fail [format "spare gates and flops are %.2f%% of the logic cell area, less than %.1f%%" $spare_share $spare_share_limit]
}
foreach type $spare_types {
  set count [llength [dict get $positions $type]]
  figure "spares $type" $count
  if {!$count} {
    fail "no spare $type"
  }
}

# SPARE REACH
# Cells are binned on a 5 um grid. For each bin, a spare can be the nearest to a point of the bin only if its
# distance to the bin is within the farthest distance from the bin to the spare that is best in the worst case,
# so only those few spares are measured for the cells of the bin.
set bin [expr {5 * $dbu}]
set origin_x [$core xMin]
set origin_y [$core yMin]

proc candidates {type column row} {
  set x0 [expr {$::origin_x + $column * $::bin}]
  set y0 [expr {$::origin_y + $row * $::bin}]
  set x1 [expr {$x0 + $::bin}]
  set y1 [expr {$y0 + $::bin}]
  set bound inf
  set ranges {}
  foreach position [dict get $::positions $type] {
    lassign $position x y
    set near_x [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
    set near_y [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
    set far_x [expr {max(abs($x - $x0), abs($x - $x1))}]
    set far_y [expr {max(abs($y - $y0), abs($y - $y1))}]
    set far [expr {double($far_x) * $far_x + double($far_y) * $far_y}]
    lappend ranges [list [expr {double($near_x) * $near_x + double($near_y) * $near_y}] $position]
    set bound [expr {min($bound, $far)}]
  }
  set found {}
  foreach range $ranges {
    if {[lindex $range 0] <= $bound} {
      lappend found [lindex $range 1]
    }
  }
  return $found
}

set bins [dict create]
foreach type $spare_types {
  dict set worst $type [list 0.0 {}]
  dict set beyond $type 0
}
foreach inst $logic {
  lassign [centre $inst] x y
  set column [expr {($x - $origin_x) / $bin}]
  set row [expr {($y - $origin_y) / $bin}]
  foreach type $spare_types {
    if {![llength [dict get $positions $type]]} continue
    if {![dict exists $bins $type,$column,$row]} {
      dict set bins $type,$column,$row [candidates $type $column $row]
    }
    set nearest inf
    foreach position [dict get $bins $type,$column,$row] {
      lassign $position px py
      set nearest [expr {min($nearest, double($x - $px) * ($x - $px) + double($y - $py) * ($y - $py))}]
    }
    set distance [expr {sqrt($nearest) / $dbu}]
    if {$distance > [lindex [dict get $worst $type] 0]} {
      dict set worst $type [list $distance [plain [$inst getName]]]
    }
    if {$distance > $spare_reach} {
      dict incr beyond $type
    }
  }
}
foreach type $spare_types {
  if {![llength [dict get $positions $type]]} continue
  lassign [dict get $worst $type] distance name
  figure "spare reach $type" [format "%.2f um worst, at %s" $distance $name]
  if {[dict get $beyond $type]} {
    fail [format "%d cells lie more than %.0f um from a spare %s, the worst %.2f um at %s" \
      [dict get $beyond $type] $spare_reach $type $distance $name]
  }
}

# SPARE FLOPS
# The tree is taken as built once a buffer or inverter hangs on the clock port net. Before that every flop is on
# the root net, so the clock of the spare flops is not judged.
set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
  stop "no clock port clk"
}
set clock_root [$clock_port getNet]
set tree_built 0
foreach iterm [$clock_root getITerms] {
  if {[$iterm isInputSignal] && [buffer [[$iterm getInst] getMaster]]} {
    set tree_built 1
  }
}
figure clock_tree_built $tree_built
if {!$tree_built} {
  puts "note: no clock tree in this database, so the spare flops' clock is not judged"
}
set flop_problems 0
foreach inst $spare_flops {
  set name [$inst getName]
  set clock_net [[$inst findITerm CLK] getNet]
  set scan_net [[$inst findITerm SI] getNet]
  set output_net [[$inst findITerm QN] getNet]
  set problems {}
  if {$clock_net eq "NULL"} {
    lappend problems "has no clock"
  } elseif {$tree_built} {
    if {$clock_net eq $clock_root} {
      lappend problems "is on the clock root net"
    } elseif {![llength [drivers $clock_net]] || ![buffer [[lindex [drivers $clock_net] 0] getMaster]]} {
      lappend problems "is on [$clock_net getName], which no tree buffer drives"
    }
  }
  if {$scan_net eq "NULL"} {
    lappend problems "has SI open"
  } else {
    set sources [drivers $scan_net]
    set ports 0
    foreach bterm [$scan_net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        incr ports
      }
    }
    if {![llength $sources] && !$ports} {
      lappend problems "has SI on an undriven net"
    }
    foreach source $sources {
      if {[[$source getMaster] getType] in {CORE_TIEHIGH CORE_TIELOW} || [string match TIE* [[$source getMaster] getName]]} {
        lappend problems "has SI tied off by [$source getName]"
      }
    }
  }
  set loads 0
  if {$output_net ne "NULL"} {
    foreach iterm [$output_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    incr loads [llength [$output_net getBTerms]]
  }
  if {!$loads} {
    lappend problems "drives nothing from QN"
  }
  foreach problem $problems {
    incr flop_problems
    if {$flop_problems <= 10} {
      fail "spare flop $name $problem"
    }
  }
}
figure spare_flop_problems $flop_problems
if {$flop_problems > 10} {
  fail "[expr {$flop_problems - 10}] more spare flop problems"
}

# CHANNELS
# The channels are the gaps below each partition, to the next partition that overlaps it in x or else to the
# core's south edge. The west, east and north strips hold the top's logic and are given as figures only.
if {$level eq "pjc_top"} {
  if {![llength $blocks]} {
    stop "the top holds no partitions"
  }
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $blocks] {
    set box [$inst getBBox]
    set below ""
    set bottom [$core yMin]
    foreach other $blocks {
      set other_box [$other getBBox]
      if {$other eq $inst || [$other_box xMax] <= [$box xMin] || [$other_box xMin] >= [$box xMax]} continue
      if {[$other_box yMax] <= [$box yMin] && [$other_box yMax] >= $bottom} {
        set bottom [$other_box yMax]
        set below [$other getName]
      }
    }
    set gap [expr {([$box yMin] - $bottom) / double($dbu)}]
    set label [expr {$below eq "" ? "core edge" : $below}]
    figure "channel [$inst getName]" [format "%.2f um to %s" $gap $label]
    if {$gap > $channel_limit} {
      fail [format "the channel below %s is %.2f um wide, more than %.0f um" [$inst getName] $gap $channel_limit]
    }
    if {$gap < 0} {
      fail "[$inst getName] overlaps $label"
    }
  }
  set left inf
  set right -inf
  set top -inf
  foreach inst $blocks {
    set box [$inst getBBox]
    set left [expr {min($left, [$box xMin])}]
    set right [expr {max($right, [$box xMax])}]
    set top [expr {max($top, [$box yMax])}]
  }
  figure "strip west" [format "%.2f um" [expr {($left - [$core xMin]) / double($dbu)}]]
  figure "strip east" [format "%.2f um" [expr {([$core xMax] - $right) / double($dbu)}]]
  figure "strip north" [format "%.2f um" [expr {([$core yMax] - $top) / double($dbu)}]]
}

if {[llength $failures]} {
  puts "TARGETS CHECK FAIL ([llength $failures] problems)"
  exit 1
}
puts "TARGETS CHECK PASS"
exit 0
