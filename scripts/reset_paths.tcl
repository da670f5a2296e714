# The slack of rst_n into each configuration output at one corner, on the
# top's final database with sign-off's parasitics. CORNER is SS, TT or FF.
set corner $::env(CORNER)
set build [expr {[info exists ::env(BUILD_ROOT)] ? $::env(BUILD_ROOT) : "build"}]
set lower [string tolower $corner]

# LIBRARIES AND LAYOUT
foreach lib [lsort [glob $build/lib/asap7sc7p5t_*_${corner}_*.lib]] {
  read_liberty $lib
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $::env(PLATFORM_DIR)/lib/NLDM/$macro.lib
}
foreach partition {pjc_slice pjc_estimator} {
  read_liberty $build/$partition/views/$partition.$lower.lib
}
read_db $build/pjc_top/11_final.odb
read_spef $build/signoff/pjc_top/parasitics/$corner.spef

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc sdc/pjc_top.func.sdc
set_propagated_clock [all_clocks]

# PATHS
foreach port {cfg_in_ready cfg_out_valid cfg_out_data[*]} {
  set paths [find_timing_paths -from [get_ports rst_n] -to [get_ports $port] -sort_by_slack]
  if {![llength $paths]} {
    error "no path from rst_n to $port"
  }
  puts [format "%s %-16s %8.1f ps" $corner $port [get_property [lindex $paths 0] slack]]
}
