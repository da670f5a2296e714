source flow/setup.tcl

set failures {}
source flow/pjc_top/gds.tcl
if {[llength $failures]} {
  error [join $failures {; }]
}
puts "GDS $build/$level.gds"
