# SIZE
# The estimator is as wide as the slices. Its height follows from the
# starting utilization, but never drops below 32 um, the history SRAM with
# its halos.
set utilization 0.56
set minimum_height 32.0
set core_width [expr {$partition_width - 2 * $margin}]
set core_area [expr {$cell_area / $utilization + $macro_area}]
set core_height [snap_up [expr {max($core_area / $core_width, $minimum_height - 2 * $margin)}] $row_height]
set die_height [expr {$core_height + 2 * $margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $partition_width $die_height] \
  -core_area [list $margin $margin [expr {$partition_width - $margin}] [expr {$die_height - $margin}]]

# TONE HISTORY
# The SRAM stands against the east edge of the core with its pins to the
# west, facing the demixer and the register file.
if {[llength $macros] != 1} {
  error "pjc_estimator expects 1 SRAM, found [llength $macros]"
}
set inst [lindex $macros 0]
set sram_width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
set sram_height [expr {[[$inst getMaster] getHeight] / double($dbu)}]

set x [snap_down [expr {$partition_width - $margin - $sram_width}] $macro_step_x]
set y [expr {$margin + ($core_height - $sram_height) / 2}]
place_sram $inst $x $y R0
