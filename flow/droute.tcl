source flow/setup.tcl

# CORNERS
# The kit's FF RVT library is a later release whose XOR and XNOR cells carry
# one extra arc that the SS library lacks. The other arcs pair up as usual.
suppress_message STA 1111
define_corners ss ff
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner ss $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner ff $lib
}
read_db $build/9_groute.odb
set ::clock_tree_built 1
read_constraints

set block [ord::get_db_block]

# ENTRY CHECK
# Detailed routing takes most of the run, so it starts only from a global
# route without real congestion and with timing close enough to meet after
# routing. On the slice, setup moved by -2 to +28 ps from the global route
# estimate to extraction. The incremental route after repair can leave a few
# edges just over capacity (2 on the estimator), which the detailed router
# can take round. More than 10 send the design back to placement.
set setup_floor -30.0
set hold_floor -5.0
set overflow_limit 10

# PIN ACCESS
# The database comes from the global route's DEF, which holds no access
# points, and the global router places the pins at those points. Without
# them the parasitic estimate misses the last piece of many nets.
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
pin_access

set property [odb::dbIntProperty_find $block global_route_overflow]
if {$property eq "NULL"} {
  error "9_groute.odb holds no global route overflow"
}
set overflow [$property getValue]
if {![grt::have_routes]} {
  error "9_groute.odb holds no global route"
}
estimate_parasitics -global_routing

set reasons {}
if {$overflow > $overflow_limit} {
  lappend reasons "global route overflow $overflow, above $overflow_limit"
}
set file [open $reports/route_entry.txt w]
puts $file "overflow $overflow"
foreach corner {ss ff} {
  set setup [sta::worst_slack -corner $corner -max]
  set hold [sta::worst_slack -corner $corner -min]
  puts $file [format "%s setup %.1f hold %.1f" $corner $setup $hold]
  if {$setup < $setup_floor} {
    lappend reasons [format "setup slack %.1f ps at %s, below %.0f" $setup $corner $setup_floor]
  }
  if {$hold < $hold_floor} {
    lappend reasons [format "hold slack %.1f ps at %s, below %.0f" $hold $corner $hold_floor]
  }
}
close $file
puts [exec cat $reports/route_entry.txt]
if {[llength $reasons]} {
  error "detailed routing not started: [join $reasons {, }]"
}

# DETAILED ROUTE
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 10 -verbose 1
set violations [drt::detailed_route_num_drvs]

# ANTENNAS
check_antennas -report_file $reports/route_antennas.txt
set antennas [ant::antenna_violation_count]

# REPORTS
# Timing here still uses the global route estimate. The extracted figures
# come with the final stage.
set file [open $reports/route.txt w]
puts $file "router_violations $violations"
puts $file "antenna_violations $antennas"
close $file
puts [exec cat $reports/route.txt]
report_design_area

write_db $build/10_route.odb
