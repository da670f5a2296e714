# SIZE
# The outline is frozen at RTL freeze (as wide as the slices, height from a
# starting utilization of 56%, at least the 32 um of the history SRAM and its
# halos), so a later RTL change can't move it. The floorplan report gives the
# utilization it now starts from.
set die_height 67.50
set core_width [expr {$partition_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]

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
