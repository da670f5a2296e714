source flow/pjc_top/setup.tcl

# CORNERS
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
# The SDC is read on the extracted wires, so that it refers the ports to a
# register at the means (see the top's setup).
load_wires_for_constraints $build/10_eco.odb
read_constraints
report_port_reference $reports/final_port_reference.txt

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
    if {[[$driver getMaster] isBlock]} {
      return [list partition $driver $inversions]
    }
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

# The partitions' chains pass through the top from scan_in to scan_out.
set through {}
set next {}
set heads {}
set tails {}
set stage_in {}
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
    partition { dict set stage_in $inst $inversions }
    default { lappend failures "SI of [$inst getName] is fed by $kind $source" }
  }
}
foreach bterm [$block getBTerms] {
  if {![string match {scan_out*} [$bterm getName]]} {
    continue
  }
  lassign [trace_back [$bterm getNet]] kind source inversions
  if {$kind eq "flop"} {
    dict set tails $source [list {} $inversions [$bterm getName]]
  } elseif {$kind eq "partition"} {
    dict set through [$bterm getName] [$source getName]
  } else {
    lappend failures "[$bterm getName] is fed by $kind $source"
  }
}

# A flop that feeds a partition's scan_in starts a partition chain.
set feeds_partition {}
foreach inst [partition_insts] {
  foreach iterm [$inst getITerms] {
    if {![string match {scan_in\[*} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [trace_back [$iterm getNet]] kind source inversions
    if {$kind eq "flop"} {
      dict set feeds_partition $source $inversions
    } else {
      lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is fed by $kind $source"
    }
  }
}

set file [open $reports/chains_final.txt w]
puts $file "# chain position instance inverts"
set traced 0
set stage_lines {}
foreach port [lsort -dictionary [dict keys $heads]] {
  regexp {\[(\d+)\]} $port -> chain
  lassign [dict get $heads $port] flop inversions
  if {[dict exists $feeds_partition $flop]} {
    set after [dict get $feeds_partition $flop]
    lappend stage_lines [list $chain 0 [string map {\\ {}} [$flop getName]] [expr {($inversions + $after + 1) % 2}]]
    incr traced
    continue
  }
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

# A flop whose SI comes from a partition ends that partition's chain.
dict for {flop before} $stage_in {
  if {![dict exists $tails $flop]} {
    lappend failures "[$flop getName] takes a partition's chain and reaches no scan_out"
    continue
  }
  lassign [dict get $tails $flop] following after port
  regexp {\[(\d+)\]} $port -> chain
  lappend stage_lines [list $chain 1 [string map {\\ {}} [$flop getName]] [expr {($before + $after + 1) % 2}]]
  incr traced
}
foreach line [lsort -integer -index 0 [lsort -integer -index 1 $stage_lines]] {
  puts $file [join $line]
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
set boundary [get_pins -of_objects [get_cells [lmap inst [partition_insts] {$inst getName}]]]
file delete $reports/final_boundary_hold.txt
foreach corner {ss ff} {
  report_checks -corner $corner -path_delay min -through $boundary -group_path_count 10 -format end \
    >> $reports/final_boundary_hold.txt
}
write_stage_reports final
puts [exec cat $reports/final_corners.txt]

# GDS
source flow/pjc_top/gds.tcl

# PICTURE
file delete $reports/final.png
exec klayout -zz -rd def_file=$build/11_final.def -rd png_file=$reports/final.png \
  -rd width=600 -r scripts/picture.py >& $build/logs/final_picture.log

# VERDICT
set file [open $reports/final.txt w]
puts $file "antenna_violations $antennas"
puts $file "unrouted_nets [llength $unrouted]"
puts $file "scan_flops $scan_flops, traced on chains $traced"
puts $file "chains through partitions [dict size $through]"
foreach failure $failures {
  puts $file "failed: $failure"
}
close $file
puts [exec cat $reports/final.txt]
if {[llength $failures]} {
  file delete $build/$level.gds
  error "final checks failed: [join $failures {; }]"
}
