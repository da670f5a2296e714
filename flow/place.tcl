source flow/setup.tcl

load_checkpoint 6_spares.odb
read_constraints

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
detailed_placement
check_placement -verbose -report_file_name $reports/place_check.txt
global_connect

# SPARE REACH
# Legalization moves the spares a little, so each type is checked again at
# its final place.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limit [expr {(25.0 * $dbu) ** 2}]
set spares {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_\d+_(.*)$} [$inst getName] -> type] && $type ne "tie"} {
    set box [$inst getBBox]
    dict lappend spares $type [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set far {}
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {![string match CORE* $type] || $type eq "CORE_WELLTAP" || [string match spare_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict for {spare positions} $spares {
    set reached 0
    foreach position $positions {
      lassign $position px py
      if {($x - $px) ** 2 + ($y - $py) ** 2 <= $limit} {
        set reached 1
        break
      }
    }
    if {!$reached} {
      lappend far "[$inst getName] $spare"
    }
  }
}
puts "spare types: [dict keys $spares]"
puts "cells with a spare type beyond 25 um: [llength $far]"
if {[dict size $spares] != 7} {
  error "expected 7 spare types, found [dict size $spares]"
}
if {[llength $far]} {
  error "spares out of reach: [lrange $far 0 9]"
}

# REPORTS
estimate_parasitics -placement
utl::redirectFileBegin $reports/place_cells.txt
report_cell_usage -verbose
utl::redirectFileEnd
write_stage_reports place

write_db $build/7_place.odb
write_def $build/7_place.def

# PICTURE
file delete $reports/place.png
exec klayout -zz -rd def_file=$build/7_place.def -rd png_file=$reports/place.png \
  -rd width=600 -r scripts/picture.py >& $build/logs/picture.log
if {![file exists $reports/place.png]} {
  error "no layout picture, see $build/logs/picture.log"
}
