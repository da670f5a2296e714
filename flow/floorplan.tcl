source flow/setup.tcl
suppress_message PPL 70

read_physical
read_libraries
read_verilog $build/1_synth.v
link_design $level

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# GRID
# Macros sit on 0.108 um in x and 2.16 um in y, where the site, the row and
# the M3 and M4 tracks all line up, so every SRAM pin stub is on a track.
set row_height 0.27
set margin 1.08
set macro_step_x 0.108
set macro_step_y 2.16
set macro_halo 2.0
set partition_width 150.12

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

# AREAS
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    lappend macros $inst
    continue
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]

# Utilization is standard-cell area over the core less the SRAMs themselves.
# Their halos count as free area, as in the floorplan check.
set macro_area 0.0
foreach inst $macros {
  set master [$inst getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  set macro_area [expr {$macro_area + $width * $height}]
}

# MACROS
proc place_sram {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x [snap $x $::macro_step_x]
  set y [snap $y $::macro_step_y]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "macro %-40s %-8s at %.3f %.3f %s" [$inst getName] \
    [[$inst getMaster] getName] $x $y $orient]
}

proc add_halo {inst} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {round($::macro_halo * $dbu)}]
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# PINS
proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Pins are spread evenly between two points of an edge, in list order from
# south to north or from west to east.
proc spread_pins {names edge from to} {
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set step [expr {($to - $from) / double($count)}]
  set index 0
  foreach name $names {
    set position [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      west  { set layer M4; set x [expr {[$die xMin] / double($dbu)}]; set y $position }
      east  { set layer M4; set x [expr {[$die xMax] / double($dbu)}]; set y $position }
      south { set layer M5; set y [expr {[$die yMin] / double($dbu)}]; set x $position }
      north { set layer M5; set y [expr {[$die yMax] / double($dbu)}]; set x $position }
    }
    if {$layer eq "M4"} {
      set size {0.192 0.024}
    } else {
      set size {0.024 0.192}
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size \
      -force_to_die_boundary -placed_status
    incr index
  }
}

# DIE, CORE AND MACROS
source flow/$level/floorplan.tcl

set core [$block getCoreArea]
set die [$block getDieArea]
puts [format "die %.3f x %.3f um, core %.3f x %.3f um" \
  [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts [format "standard cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
set utilization [expr {$cell_area / ([$core dx] * [$core dy] / double($dbu * $dbu) - $macro_area)}]
puts [format "starting utilization %.1f%%" [expr {100 * $utilization}]]

foreach inst $macros {
  add_halo $inst
}

source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# PINS
source flow/$level/pins.tcl

# TAPS
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# TIE CELLS
# Synthesis leaves one tie cell per constant. Each load gets its own here.
foreach {cell port} {TIELOx1_ASAP7_75t_R L TIEHIx1_ASAP7_75t_R H} {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout $library/$cell/$port
}

# REPORTS
set file [open $reports/floorplan.txt w]
puts $file [format "die_um %.3f %.3f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
puts $file [format "core_um %.3f %.3f" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts $file [format "cell_area_um2 %.1f" $cell_area]
puts $file [format "macro_area_um2 %.1f" $macro_area]
puts $file [format "utilization_pct %.1f" [expr {100 * $utilization}]]
foreach inst $macros {
  set box [$inst getBBox]
  puts $file [format "macro %s %s %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [$inst getOrient]]
}
close $file
read_constraints
write_stage_reports floorplan

write_db $build/2_floorplan.odb
