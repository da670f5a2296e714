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

proc kit_lefs {} {
  set lef $::env(PLATFORM_DIR)/lef
  return [list $lef/asap7_tech_1x_201209.lef $lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $lef/asap7sc7p5t_28_L_1x_220121a.lef $lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $lef/fakeregfile_128x64.lef $lef/fakeregfile_64x64.lef]
}

proc read_physical {} {
  foreach lef [kit_lefs] {
    read_lef $lef
  }
}

# CHECKPOINTS
# Two builds whose DEFs were equal wrote databases with different internal
# orders, and the detailed router follows that order (run 13). Every
# database is therefore written by a fresh session from the stage's DEF,
# with the LEFs, guides, dont_touch marks, supply connection rules, the
# layers' resistance and capacitance (the platform's setRC values, which
# the extractor reads) and block properties that a DEF does not hold beside
# it, so that equal DEFs give equal databases.
# The stage scripts source this file more than once, and the wrappers must
# be made only once.
if {[info commands write_db_session] eq ""} {
  set ::lef_reads {}
  rename read_lef read_lef_session
  proc read_lef {args} {
    lappend ::lef_reads $args
    read_lef_session {*}$args
  }

  rename read_db read_db_session
  proc read_db {path} {
    read_db_session $path
    set lefs [file rootname $path].lefs
    if {[file isfile $lefs]} {
      set file [open $lefs]
      set ::lef_reads [split [string trim [read $file]] \n]
      close $file
      return
    }
    # A partition's database without its list, as handed off, needs the kit only.
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        if {[string match pjc_* [$master getName]]} {
          return
        }
      }
    }
    set ::lef_reads [lmap lef [kit_lefs] {list $lef}]
  }

  rename write_db write_db_session
  proc write_db {path} {
    if {![llength $::lef_reads]} {
      error "write_db $path: this session knows no LEF files to write a checkpoint from"
    }
    set base [file rootname $path]
    set block [ord::get_db_block]
    write_def $base.def
    set file [open $base.lefs w]
    puts $file [join $::lef_reads \n]
    close $file

    set file [open $base.extras w]
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
      if {[$inst isDoNotTouch]} {
        puts $file [list inst_dont_touch [$inst getName]]
      }
    }
    foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getNets]] {
      if {[$net isDoNotTouch]} {
        puts $file [list net_dont_touch [$net getName]]
      }
      set guides {}
      foreach guide [$net getGuides] {
        set box [$guide getBox]
        set via [$guide getViaLayer]
        lappend guides [list [[$guide getLayer] getName] [expr {$via eq "NULL" ? "-" : [$via getName]}] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
          [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
      }
      if {[llength $guides]} {
        puts $file [list guides [$net getName] [lsort $guides]]
      }
    }
    foreach rule [$block getGlobalConnects] {
      set region [$rule getRegion]
      puts $file [list global_connect [[$rule getNet] getName] \
        [expr {$region eq "NULL" ? "-" : [$region getName]}] [$rule getInstPattern] [$rule getPinPattern]]
    }
    foreach net [$block getNets] {
      if {[$net isWildConnected]} {
        puts $file [list net_wild_connected [$net getName]]
      }
    }
    foreach layer [[ord::get_db_tech] getLayers] {
      puts $file [list layer_rc [$layer getName] [$layer getResistance] \
        [$layer getCapacitance] [$layer getEdgeCapacitance]]
    }
    set property [odb::dbIntProperty_find $block global_route_overflow]
    if {$property ne "NULL"} {
      puts $file [list int_property global_route_overflow [$property getValue]]
    }
    close $file

    file delete $path
    set log [file dirname $path]/logs/checkpoint_[file tail $base].log
    file mkdir [file dirname $log]
    if {[catch {exec env CHECKPOINT=$base openroad -no_init -exit flow/checkpoint.tcl >& $log}] ||
        ![file isfile $path]} {
      error "checkpoint $path not written, see $log"
    }
  }

  # The SPEF header's date would make two equal extractions differ.
  rename write_spef write_spef_session
  proc write_spef {args} {
    write_spef_session {*}$args
    set path [lindex $args end]
    exec sed -i {1,20s/^\*DATE .*$/*DATE "none"/} $path
    if {[catch {exec head -20 $path | grep -qx {\*DATE "none"}}]} {
      error "$path has no *DATE line in its header"
    }
  }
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

