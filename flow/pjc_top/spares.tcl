source flow/pjc_top/setup.tcl

read_libraries
read_partition_libraries
read_db $build/5_gplace.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [expr {round(0.27 * $dbu)}]
set site_width [expr {round(0.054 * $dbu)}]

# LEGALIZATION
# Repair buffers from global placement can still stand over a partition,
# and legalizing moves them up to half a partition's height into a channel.
# The cells are legalized and setup is repaired once more before the spares
# go in, so that the spares' reach is judged where the cells will stay.
read_constraints
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
detailed_placement
global_connect

set spare_types {INVx1 NAND2xp5 NOR2xp33 AOI22xp5 OAI22xp5 XOR2xp5 SDFHx1}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set reach 25.0
set channel_pitch 40.0

# COUNT
# Spares must hold 2.5% of the standard-cell area at the end of the flow.
# The top's clock trunk, delay chains and hold repair added 27% to its
# placed cell area in run 11, so the spares are sized at 3.5% of the placed
# area, taps left out.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match CORE* [$master getType]] && [$master getType] ne "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + [$master getArea] / double($dbu * $dbu)}]
  }
}
set cluster_area 0.0
set cluster_width [$tie_master getWidth]
foreach type $spare_types {
  set master [$db findMaster ${type}_ASAP7_75t_R]
  set cluster_area [expr {$cluster_area + [$master getArea] / double($dbu * $dbu)}]
  incr cluster_width [$master getWidth]
}
set needed [expr {int(ceil(0.035 * $cell_area / $cluster_area))}]

# LANES
# The free rows between the partition halos form the channels, the north
# strip and the two side strips. Each gets a line of single-row clusters
# down its middle: every 40 um or closer along the channels and the north
# strip, and along the side strips as close as reach needs.
set halos {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend halos [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set halos [lsort -integer -index 1 $halos]
set left [tcl::mathfunc::min {*}[lmap box $halos {lindex $box 0}]]
set right [tcl::mathfunc::max {*}[lmap box $halos {lindex $box 2}]]

set across {}
set bottom [$core yMin]
foreach box $halos {
  lappend across [list $left $bottom $right [lindex $box 1]]
  set bottom [lindex $box 3]
}
lappend across [list $left $bottom $right [$core yMax]]
set along [list \
  [list [$core xMin] [$core yMin] $left [$core yMax]] \
  [list $right [$core yMin] [$core xMax] [$core yMax]]]

# A cluster is placed at the site and row nearest to a point, kept whole
# inside its band.
proc grid_index {value origin step low high} {
  set index [expr {round(($value - $origin) / double($step))}]
  set first [expr {int(ceil(($low - $origin) / double($step)))}]
  set last [expr {int(floor(($high - $origin) / double($step)))}]
  return [expr {max($first, min($last, $index))}]
}

proc cluster_site {band x y} {
  lassign $band x1 y1 x2 y2
  set x0 [$::core xMin]
  set y0 [$::core yMin]
  set column [grid_index [expr {$x - $::cluster_width / 2}] $x0 $::site_width $x1 [expr {$x2 - $::cluster_width}]]
  set row [grid_index [expr {$y - $::row_height / 2}] $y0 $::row_height $y1 [expr {$y2 - $::row_height}]]
  return [list [expr {$x0 + $column * $::site_width}] [expr {$y0 + $row * $::row_height}]]
}

set sites {}
foreach band $across {
  lassign $band x1 y1 x2 y2
  set count [expr {int(ceil(($x2 - $x1) / ($channel_pitch * $dbu)))}]
  for {set index 0} {$index < $count} {incr index} {
    lappend sites [cluster_site $band [expr {$x1 + ($index + 0.5) * ($x2 - $x1) / $count}] [expr {($y1 + $y2) / 2}]]
  }
}

# A side strip of width w is covered when the clusters stand no further
# apart than 2 sqrt(r^2 - (w/2)^2), with r held 5 um inside the reach for
# legalization. Any clusters still short of the area share go there too.
set side_count 0
foreach band $along {
  lassign $band x1 y1 x2 y2
  set half_width [expr {($x2 - $x1) / 2.0 / $dbu}]
  set pitch [expr {2 * sqrt(($reach - 5) ** 2 - $half_width ** 2)}]
  incr side_count [expr {int(ceil(($y2 - $y1) / ($pitch * $dbu)))}]
}
set side_count [expr {max($side_count, $needed - [llength $sites])}]
set per_strip [expr {int(ceil($side_count / double([llength $along])))}]
foreach band $along {
  lassign $band x1 y1 x2 y2
  for {set index 0} {$index < $per_strip} {incr index} {
    lappend sites [cluster_site $band [expr {($x1 + $x2) / 2}] [expr {$y1 + ($index + 0.5) * ($y2 - $y1) / $per_strip}]]
  }
}
set clusters [llength $sites]

# CLUSTERS
# Spare flops take scan_en from the leaf of its buffer tree at the nearest
# scan flop, to avoid loading the port net that repair has already split.
set clock [$block findNet clk]
set scan_leaves {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "SDFHx1_ASAP7_75t_R"} {
    set box [$inst getBBox]
    lappend scan_leaves [list [$box xMin] [$box yMin] [[$inst findITerm SE] getNet]]
  }
}

proc nearest_scan_enable {x y} {
  set best inf
  foreach leaf $::scan_leaves {
    lassign $leaf lx ly net
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $net
    }
  }
  return $nearest
}

set index 0
set positions {}
set untouchable {}
foreach site $sites {
  lassign $site x y
  set tie [odb::dbInst_create $block $tie_master spare_${index}_tie]
  set tie_net [odb::dbNet_create $block spare_${index}_tie_net]
  [$tie findITerm L] connect $tie_net
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  lappend untouchable $tie $tie_net
  set left_edge [expr {$x + [$tie_master getWidth]}]

  foreach type $spare_types {
    set master [$db findMaster ${type}_ASAP7_75t_R]
    set inst [odb::dbInst_create $block $master spare_${index}_[string tolower $type]]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      set net $tie_net
      switch [$mterm getName] {
        CLK { set net $clock }
        SE  { set net [nearest_scan_enable $left_edge $y] }
      }
      [$inst findITerm [$mterm getName]] connect $net
    }
    $inst setLocation $left_edge $y
    $inst setPlacementStatus PLACED
    if {$type ne "SDFHx1"} {
      lappend untouchable $inst
    }
    set left_edge [expr {$left_edge + [$master getWidth]}]
  }
  lappend positions [list [expr {($x + $left_edge) / 2}] [expr {$y + $row_height / 2}]]
  incr index
}
global_connect

set floating {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      lappend floating [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {[llength $floating]} {
  error "spare inputs left open: [lrange $floating 0 9]"
}

# Spare flops stay free, since the tree builder stops on a dont_touch flop.
foreach object $untouchable {
  $object setDoNotTouch 1
}

# REACH
# Every top cell must have each spare type within 25 um. All types of a
# cluster stand together, so the cluster centres are checked.
set limit [expr {($reach * $dbu) ** 2}]
set far {}
set worst 0.0
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {![string match CORE* $type] || $type eq "CORE_WELLTAP" || [string match spare_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest inf
  foreach position $positions {
    lassign $position px py
    set nearest [expr {min($nearest, ($x - $px) ** 2 + ($y - $py) ** 2)}]
  }
  if {$nearest > $limit} {
    lappend far [format "%s (%.1f %.1f)" [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    set worst [expr {max($worst, sqrt($nearest) / $dbu)}]
  }
}

# REPORTS
set file [open $reports/spares.txt w]
puts $file [format "cell_area_um2 %.1f" $cell_area]
puts $file [format "cluster_area_um2 %.3f" $cluster_area]
puts $file [format "clusters %d (%d in channels and north strip, %d in side strips, %d needed for area)" \
  $clusters [expr {$clusters - $per_strip * [llength $along]}] [expr {$per_strip * [llength $along]}] $needed]
puts $file [format "spare_area_um2 %.1f (%.2f%%)" [expr {$clusters * $cluster_area}] \
  [expr {100.0 * $clusters * $cluster_area / $cell_area}]]
puts $file "cells_beyond_${reach}_um [llength $far]"
foreach position $positions {
  lassign $position px py
  puts $file [format "cluster %.2f %.2f" [expr {$px / double($dbu)}] [expr {$py / double($dbu)}]]
}
close $file
puts [exec head -5 $reports/spares.txt]
if {[llength $far]} {
  error [format "%d cells lie beyond %.0f um of a spare cluster, the worst %.1f um: %s" \
    [llength $far] $reach $worst [lrange $far 0 9]]
}

estimate_parasitics -placement
write_stage_reports spares

write_db $build/6_spares.odb
