set middle [expr {[[$block getDieArea] dx] / 2.0 / $dbu}]

proc place_port {name edge position} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  switch $edge {
    west  { set layer M4; set x [expr {[$die xMin] / double($dbu)}]; set y $position }
    east  { set layer M4; set x [expr {[$die xMax] / double($dbu)}]; set y $position }
    south { set layer M5; set y [expr {[$die yMin] / double($dbu)}]; set x $position }
    north { set layer M5; set y [expr {[$die yMax] / double($dbu)}]; set x $position }
  }
  set size [expr {$layer eq "M4" ? {0.192 0.024} : {0.024 0.192}}]
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size \
    -force_to_die_boundary -placed_status
}

proc spread_ports {names edge from to} {
  set step [expr {($to - $from) / double([llength $names])}]
  set index 0
  foreach name $names {
    place_port $name $edge [expr {$from + ($index + 0.5) * $step}]
    incr index
  }
}

# A top port goes to the same track as the partition pin it feeds or is fed
# by, so the route between them is one straight wire.
proc facing_port {name inst pin edge} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  set box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {$edge in {west east}} {
    place_port $name $edge [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  } else {
    place_port $name $edge [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  }
}

proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# STREAM
# Every slice takes its 160 bits at its own rows on both edges. Valid and
# start of block enter beside slice 0, which they reach first.
set lane_bits 160
foreach pin {valid sob} {
  facing_port in_$pin [lindex $slices 0] in_$pin west
  facing_port out_$pin [lindex $slices 0] out_$pin east
}
set index 0
foreach inst $slices {
  for {set bit 0} {$bit < $lane_bits} {incr bit} {
    set top_bit [expr {$index * $lane_bits + $bit}]
    facing_port "in_data\[$top_bit\]" $inst "in_data\[$bit\]" west
    facing_port "out_data\[$top_bit\]" $inst "out_data\[$bit\]" east
  }
  incr index
}

# TIMING RECOVERY
# The estimate leaves the estimator's north edge straight below its pins.
# The step strobe enters just west of them, since its pin register has the
# tighter budget of its two stages.
for {set bit 0} {$bit < 16} {incr bit} {
  facing_port "tr_estimate\[$bit\]" $estimator "estimate\[$bit\]" north
}
facing_port tr_estimate_valid $estimator estimate_valid north
set estimate_west inf
foreach iterm [$estimator getITerms] {
  if {[string match estimate* [[$iterm getMTerm] getName]]} {
    set estimate_west [expr {min($estimate_west, [[$iterm getBBox] xMin])}]
  }
}
place_port tr_step north [expr {$estimate_west / double($dbu) - 1.0}]

# CONFIGURATION
# The decoder and its response queue sit in the north strip between these
# pins and the estimator's register pins. The pins are spread over the west
# 40% of the estimator's width, which gives the queue room to spread out.
set estimator_box [$estimator getBBox]
set from [expr {[$estimator_box xMin] / double($dbu) + 2.0}]
set to [expr {(0.6 * [$estimator_box xMin] + 0.4 * [$estimator_box xMax]) / double($dbu)}]
spread_ports [concat cfg_in_valid cfg_in_ready [port_names cfg_in_data*] \
  cfg_out_valid cfg_out_ready [port_names cfg_out_data*]] north $from $to

# RESET
# rst_n stands just west of the configuration pins, since its fall must
# reach cfg_in_ready, cfg_out_valid and cfg_out_data within the same cycle.
place_port rst_n north [expr {$from - 1.0}]

# CLOCK AND SCAN
# The clock enters at the middle of the south edge, with the scan inputs
# to its west and the outputs to its east.
place_port clk south $middle
place_port scan_en south [expr {$middle + 1.0}]
spread_ports [port_names scan_in*] south [expr {$middle - 14.0}] [expr {$middle - 2.0}]
spread_ports [port_names scan_out*] south [expr {$middle + 2.0}] [expr {$middle + 14.0}]

# Every port must have exactly one pin, and no two pins may share a spot.
set problems {}
set spots {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    lappend problems "[$bterm getName] has [llength $pins] pins"
    continue
  }
  foreach box [[lindex $pins 0] getBoxes] {
    set spot [list [[$box getTechLayer] getName] [$box xMin] [$box yMin]]
    if {[dict exists $spots $spot]} {
      lappend problems "[$bterm getName] on the spot of [dict get $spots $spot]"
    }
    dict set spots $spot [$bterm getName]
  }
}
if {[llength $problems]} {
  error "pin placement: [lrange $problems 0 9]"
}
