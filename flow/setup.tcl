set level $::env(LEVEL)
set build $::env(BUILD)
set platform $::env(PLATFORM_DIR)
set reports $build/reports
file mkdir $reports

# Partitions route on M1 to M6 and the top on M1 to M7.
set top_layer M6
if {$level eq "pjc_top"} {
  set top_layer M7
}

set_thread_count $::env(NUM_THREADS)
suppress_message STA 1212

# LIBRARIES
# Standard cells are read first so that the SDC keeps their ps and fF units.
proc read_libraries {} {
  foreach lib [lsort [glob $::env(LIB_DIR)/asap7sc7p5t_*_SS_*.lib]] {
    read_liberty $lib
  }
  foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
    read_liberty $::env(PLATFORM_DIR)/lib/NLDM/$macro.lib
  }
}

proc read_physical {} {
  set lef $::env(PLATFORM_DIR)/lef
  read_lef $lef/asap7_tech_1x_201209.lef
  read_lef $lef/asap7sc7p5t_28_R_1x_220121a.lef
  read_lef $lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $lef/asap7sc7p5t_28_SL_1x_220121a.lef
  read_lef $lef/fakeregfile_128x64.lef
  read_lef $lef/fakeregfile_64x64.lef
}

proc load_checkpoint {name} {
  read_libraries
  read_db $::env(BUILD)/$name
}

# TIMING SETUP
# The func SDC holds scan_en at 0. The flow lets it go so that the shift
# paths through SI stay visible to hold repair, but takes its own setup paths
# out, because scan_en only has to settle within the 10 ns shift period.
proc read_constraints {} {
  read_sdc $::env(SDC_FILE)
  set scan_enable [get_ports -quiet scan_en]
  # The flow leaves scan_en free so that shift paths get hold repair, and cuts
  # its setup paths because its fanout to every flop would otherwise lead the
  # func timing. Sign-off holds it by case analysis in each mode.
  if {[llength $scan_enable]} {
    unset_case_analysis $scan_enable
    set_false_path -setup -from $scan_enable
  }

  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5

  set_dont_use {*xp33_ASAP7* SDF* ICG* DFF* DHL* DLL*}
}

# Every stage leaves its slack, worst paths and utilization. Before global
# placement the paths have no wires.
proc write_stage_reports {stage} {
  set reports $::env(BUILD)/reports
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $reports/${stage}_paths.txt
  report_checks -path_delay max -group_path_count 5 -format end >> $reports/${stage}_paths.txt
  report_tns -digits 1 > $reports/${stage}_timing.txt
  report_wns -digits 1 >> $reports/${stage}_timing.txt
  report_worst_slack -max -digits 1 >> $reports/${stage}_timing.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    >> $reports/${stage}_timing.txt
  utl::redirectFileBegin $reports/${stage}_area.txt
  report_design_area
  report_cell_usage
  utl::redirectFileEnd
  puts [exec cat $reports/${stage}_area.txt $reports/${stage}_timing.txt]
}

