source flow/setup.tcl

load_checkpoint 5_gplace.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [expr {round(0.27 * $dbu)}]
set site_width [expr {round(0.054 * $dbu)}]

set spare_types {INVx1 NAND2xp5 NOR2xp33 AOI22xp5 OAI22xp5 XOR2xp5 SDFHx1}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set reach 25.0

# COUNT
# Spares must hold 2.5% of the standard-cell area at the end of the flow.
# The clock tree and repair add 2 to 5% to a partition's cells, so the
# spares are sized at 3% of the placed area, taps left out.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match CORE* [$master getType]] && [$master getType] ne "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + [$master getArea] / double($dbu * $dbu)}]
  }
}
set cluster_area 0.0
foreach type $spare_types {
  set master [$db findMaster ${type}_ASAP7_75t_R]
  set cluster_area [expr {$cluster_area + [$master getArea] / double($dbu * $dbu)}]
}
set clusters [expr {int(ceil(0.03 * $cell_area / $cluster_area))}]

# GRID
# Clusters stand on a grid of nearly square cells over the core. The grid is
# refined until its widest gap leaves every point within reach of a cluster.
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set columns [expr {max(1, int(round(sqrt($clusters * $core_width / $core_height))))}]
set rows [expr {int(ceil($clusters / double($columns)))}]
while {hypot($core_width / $columns / 2, $core_height / $rows / 2) > $reach - 5} {
  incr columns
  set rows [expr {int(ceil($clusters / double($columns)))}]
}

# KEEP-OUTS
# Clusters stay off the SRAMs with their halos, off the pin channels west of
# them and 3 um clear of the channel ends, where routing is most crowded.
set halo [expr {round(2.0 * $dbu)}]
set channel [expr {round(10.0 * $dbu)}]
set mouth [expr {round(3.0 * $dbu)}]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  set west [expr {[$inst getOrient] eq "MY" ? [$box xMin] - $halo : [$box xMin] - $channel}]
  set east [expr {[$inst getOrient] eq "MY" ? [$box xMax] + $channel : [$box xMax] + $halo}]
  lappend keepouts [list $west [expr {[$box yMin] - $halo - $mouth}] $east [expr {[$box yMax] + $halo + $mouth}]]
}

proc blocked {x y width} {
  foreach box $::keepouts {
    lassign $box x1 y1 x2 y2
    if {$x + $width > $x1 && $x < $x2 && $y + $::row_height > $y1 && $y < $y2} {
      return $box
    }
  }
  return {}
}

# A grid point that falls in a keep-out moves north or south, whichever is
# nearer, to the first free row beyond it.
proc free_point {x y width} {
  set bottom [$::core yMin]
  set top [expr {[$::core yMax] - $::row_height}]
  while {[set box [blocked $x $y $width]] ne {}} {
    lassign $box x1 y1 x2 y2
    set below [expr {$bottom + (($y1 - $::row_height - $bottom) / $::row_height) * $::row_height}]
    set above [expr {$bottom + (($y2 - $bottom + $::row_height - 1) / $::row_height) * $::row_height}]
    if {$below >= $bottom && ($y - $y1 < $y2 - $y || $above > $top)} {
      set y $below
    } elseif {$above <= $top} {
      set y $above
    } else {
      error "no free row for a spare cluster near [expr {$x / 1000.0}] um"
    }
  }
  return [list $x $y]
}

# CLUSTERS
set cluster_width 0
foreach type $spare_types {
  incr cluster_width [[$db findMaster ${type}_ASAP7_75t_R] getWidth]
}
incr cluster_width [$tie_master getWidth]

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
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    if {$index >= $clusters} {
      break
    }
    set x [expr {[$core xMin] + round(($column + 0.5) * [$core dx] / $columns) - $cluster_width / 2}]
    set y [expr {[$core yMin] + round(($row + 0.5) * [$core dy] / $rows)}]
    set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
    set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
    lassign [free_point $x $y $cluster_width] x y

    set tie [odb::dbInst_create $block $tie_master spare_${index}_tie]
    set tie_net [odb::dbNet_create $block spare_${index}_tie_net]
    [$tie findITerm L] connect $tie_net
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    lappend untouchable $tie $tie_net
    set left [expr {$x + [$tie_master getWidth]}]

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
          SE  { set net [nearest_scan_enable $left $y] }
        }
        [$inst findITerm [$mterm getName]] connect $net
      }
      $inst setLocation $left $y
      $inst setPlacementStatus PLACED
      if {$type ne "SDFHx1"} {
        lappend untouchable $inst
      }
      set left [expr {$left + [$master getWidth]}]
    }
    lappend positions [list [expr {($x + $left) / 2}] [expr {$y + $row_height / 2}]]
    incr index
  }
}
global_connect

# Spare flops stay free, since the tree builder stops on a dont_touch flop.
foreach object $untouchable {
  $object setDoNotTouch 1
}

# REACH
# Every logic cell must have each spare type within 25 um. All types of a
# cluster stand together, so the cluster centres are checked.
set limit [expr {($reach * $dbu) ** 2}]
set far 0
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
    set distance [expr {($x - $px) ** 2 + ($y - $py) ** 2}]
    if {$distance <= $limit} {
      set nearest $distance
      break
    }
    set nearest [expr {min($nearest, $distance)}]
  }
  if {$nearest > $limit} {
    incr far
    set worst [expr {max($worst, sqrt($nearest) / $dbu)}]
  }
}

# REPORTS
set file [open $reports/spares.txt w]
puts $file [format "cell_area_um2 %.1f" $cell_area]
puts $file [format "cluster_area_um2 %.3f" $cluster_area]
puts $file [format "clusters %d" $clusters]
puts $file [format "grid %d x %d, pitch %.2f x %.2f um" $columns $rows \
  [expr {$core_width / $columns}] [expr {$core_height / $rows}]]
puts $file [format "spare_area_um2 %.1f (%.2f%%)" [expr {$clusters * $cluster_area}] \
  [expr {100.0 * $clusters * $cluster_area / $cell_area}]]
puts $file "cells_beyond_${reach}_um $far"
close $file
puts [exec cat $reports/spares.txt]
if {$far} {
  error [format "%d cells lie beyond %.0f um of a spare cluster, the worst %.1f um" $far $reach $worst]
}

read_constraints
estimate_parasitics -placement
write_stage_reports spares

write_db $build/6_spares.odb
