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

source flow/groute.tcl
