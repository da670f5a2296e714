source flow/pjc_top/setup.tcl

# INCREMENTAL ROUTE FALLBACK
# On the top, the incremental route after hold repair stopped with GRT-0229
# (an edge whose usage had wrapped below zero) once 3,075 nets were ripped
# up. When that happens the guides are cleared and every net is routed again
# from the start, which takes about a minute here.
rename global_route global_route_once
proc global_route {args} {
  if {"-end_incremental" ni $args} {
    return [global_route_once {*}$args]
  }
  if {![catch {global_route_once {*}$args} message]} {
    return
  }
  puts "incremental global route failed: $message"
  puts "routing every net again"
  grt::clear_route_guides
  return [global_route_once {*}[lsearch -all -inline -not -exact $args -end_incremental]]
}

# DESIGN RULE MARGINS
# Global routes underestimate the top's long nets: an output-stage buffer
# with 162 loads passed the slew limit here and read 446 ps once extracted.
# Repair therefore works to 80% of the slew and capacitance limits.
rename repair_design repair_design_only
proc repair_design {args} {
  repair_design_only -slew_margin 20 -cap_margin 20 {*}$args
}

# M8 joins the global route range once pin access is set up on M2 to M7.
# The guides are checked and the range put back before the database is
# written.
rename pin_access pin_access_only
proc pin_access {args} {
  pin_access_only {*}$args
  open_top_layer_over_partitions
}

rename write_db write_db_only
proc write_db {args} {
  check_guide_layers
  set_routing_layers -signal M2-$::top_layer -clock M4-$::top_layer
  write_db_only {*}$args
}

source flow/groute.tcl
