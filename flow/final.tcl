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
read_db $build/10_eco.odb
set ::clock_tree_built 1
read_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set failures {}

# FILL
# Plain fillers only, because decap cells placed after routing can crowd the
# wires next to them. The placer matches each gap to its neighbours' Vt.
set fillers {}
foreach flavor {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fillers
global_connect
if {[catch {check_placement -verbose -report_file_name $reports/final_placement.txt} message]} {
  lappend failures "placement: $message"
}

# SUPPLIES
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $reports/final_grid_$net.txt} message]} {
    lappend failures "power grid $net: $message"
  }
}

# ROUTING
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  lappend failures "[llength $unrouted] nets without wires, first [lrange $unrouted 0 4]"
}
check_antennas -report_file $reports/final_antennas.txt
set antennas [ant::antenna_violation_count]
if {$antennas} {
  lappend failures "$antennas antenna violations"
}

# SCAN CHAINS
# Each SI and scan_out is traced back through buffers, inverters and hold
# cells to the QN or the port that feeds it. The order must still be the
# stitched one, and the parity of each link goes into the report.
proc trace_back {net} {
  set inversions 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] $inversions]
      }
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {}} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[$driver findITerm SI] ne "NULL"} {
      return [list flop $driver $inversions]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      incr inversions
    } elseif {![regexp {^(BUF|HB)} $master]} {
      return [list other $master $inversions]
    }
    set net [[$driver findITerm A] getNet]
  }
  return [list open {} $inversions]
}

set next {}
set heads {}
set tails {}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} {
    continue
  }
  incr scan_flops
  lassign [trace_back [[$inst findITerm SI] getNet]] kind source inversions
  switch $kind {
    flop { dict set next $source [list $inst $inversions] }
    port { dict set heads $source [list $inst $inversions] }
    default { lappend failures "SI of [$inst getName] is fed by $kind $source" }
  }
}
foreach bterm [$block getBTerms] {
  if {![string match {scan_out*} [$bterm getName]]} {
    continue
  }
  lassign [trace_back [$bterm getNet]] kind source inversions
  if {$kind eq "flop"} {
    dict set tails $source [list {} $inversions]
  } else {
    lappend failures "[$bterm getName] is fed by $kind $source"
  }
}

set file [open $reports/chains_final.txt w]
puts $file "# chain position instance inverts"
set traced 0
foreach port [lsort -dictionary [dict keys $heads]] {
  regexp {\[(\d+)\]} $port -> chain
  lassign [dict get $heads $port] flop inversions
  if {$inversions % 2} {
    lappend failures "$port reaches its first flop inverted"
  }
  set position 0
  while {$flop ne {} && $traced <= $scan_flops} {
    if {[dict exists $next $flop]} {
      lassign [dict get $next $flop] following inversions
    } elseif {[dict exists $tails $flop]} {
      lassign [dict get $tails $flop] following inversions
    } else {
      lappend failures "chain $chain breaks after [$flop getName]"
      break
    }
    puts $file "$chain $position [string map {\\ {}} [$flop getName]] [expr {($inversions + 1) % 2}]"
    incr position
    incr traced
    set flop $following
  }
}
close $file
if {[catch {exec diff -q $reports/chains.txt $reports/chains_final.txt}]} {
  lappend failures "the traced chains differ from the stitched ones, see chains_final.txt"
}
if {$traced != $scan_flops} {
  lappend failures "$traced of $scan_flops scan flops are on the chains"
}

# HAND-OFF
set physical {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_db $build/11_final.odb
write_def $build/11_final.def
write_verilog -remove_cells $physical $build/11_final.v

# PARASITICS
# Extraction comes after the database and the DEF are written, because it
# drops the router's patches. Each corner reads the SPEF of its own.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/11_final.spef
read_spef -corner ss $build/11_final.spef
read_spef -corner ff $build/11_final.spef

# TIMING
set file [open $reports/final_corners.txt w]
foreach corner {ss ff} {
  puts $file [format "%s setup %.1f %.1f hold %.1f %.1f" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
}
close $file
report_clock_skew -setup > $reports/final_skew.txt
report_clock_skew -hold >> $reports/final_skew.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/final_hold_paths.txt
write_stage_reports final
puts [exec cat $reports/final_corners.txt]

# GDS
# KLayout finds the LEFs relative to the DEF, so its technology file is
# written beside it. The register files have no layout in the kit and stay
# empty cells, which sign-off takes as black boxes.
set lef $platform/lef
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform/KLayout/asap7.lyt --output $build/klayout.lyt --reference-dir $build \
  --lef-files $lef/asap7_tech_1x_201209.lef $lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $lef/asap7sc7p5t_28_L_1x_220121a.lef $lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $lef/fakeregfile_128x64.lef $lef/fakeregfile_64x64.lef
set ::env(GDS_ALLOW_EMPTY) {fakeregfile_.*}
file delete $build/$level.gds
set cell_gds {}
foreach flavor {R L SL} {
  lappend cell_gds $platform/gds/asap7sc7p5t_28_${flavor}_220121a.gds
}
if {[catch {exec klayout -zz -rd design_name=$level -rd in_def=$build/11_final.def \
      -rd in_files=[join $cell_gds] -rd seal_file= -rd layer_map= \
      -rd out_file=$build/$level.gds -rd tech_file=$build/klayout.lyt \
      -r $::env(FLOW_HOME)/util/def2stream.py >& $build/logs/gds.log}]} {
  lappend failures "GDS merge failed, see $build/logs/gds.log"
} elseif {[catch {exec python3 scripts/gds_dates.py $build/$level.gds} message]} {
  lappend failures "GDS dates: $message"
}

# PICTURE
file delete $reports/final.png
exec klayout -zz -rd def_file=$build/11_final.def -rd png_file=$reports/final.png \
  -rd width=600 -r scripts/picture.py >& $build/logs/final_picture.log

# VERDICT
set file [open $reports/final.txt w]
puts $file "antenna_violations $antennas"
puts $file "unrouted_nets [llength $unrouted]"
puts $file "scan_flops $scan_flops, traced on chains $traced"
foreach failure $failures {
  puts $file "failed: $failure"
}
close $file
puts [exec cat $reports/final.txt]
if {[llength $failures]} {
  file delete $build/$level.gds
  error "final checks failed: [join $failures {; }]"
}
