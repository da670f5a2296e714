# SIZE
# The outline is frozen at RTL freeze (148 um core width shared with the
# estimator, height from a starting utilization of 52%), so a later RTL
# change can't move it. The floorplan report gives the utilization it now
# starts from.
set die_height 48.33
set core_width [expr {$partition_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $partition_width $die_height] \
  -core_area [list $margin $margin [expr {$partition_width - $margin}] [expr {$die_height - $margin}]]

# DELAY LINE
# The three SRAMs stand in a row across the middle with their pins to the
# west, behind the input registers. The 10 um channel in front of each one
# leaves room for the hold buffers that its pins will need.
if {[llength $macros] != 3} {
  error "pjc_slice expects 3 SRAMs, found [llength $macros]"
}
set channel 10.0
set sram_start 0.12
set master [[lindex $macros 0] getMaster]
set sram_width [expr {[$master getWidth] / double($dbu)}]
set sram_height [expr {[$master getHeight] / double($dbu)}]

set x [expr {$margin + $sram_start * $core_width}]
set y [expr {$margin + ($core_height - $sram_height) / 2}]
foreach inst $macros {
  place_sram $inst $x $y R0
  set x [expr {$x + $sram_width + $channel}]
}
