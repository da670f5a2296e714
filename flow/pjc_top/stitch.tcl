source flow/pjc_top/setup.tcl

read_partition_libraries
load_checkpoint 7_place.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set max_chain_length 1000

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# PORTS
# The top owns the scan ports that reach no partition. The chains are
# numbered from 0, and the partitions' chains follow on the higher bits.
set chains 0
while {1} {
  set port [$block findBTerm scan_in\[$chains\]]
  if {$port eq "NULL"} {
    break
  }
  set net [$port getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] > 0} {
    break
  }
  incr chains
}
if {$chains == 0} {
  error "$level has no scan_in ports of its own"
}
for {set chain 0} {$chain < $chains} {incr chain} {
  if {[$block findBTerm scan_out\[$chain\]] eq "NULL"} {
    error "$level has no port scan_out\[$chain\]"
  }
  set port [$block findBTerm scan_in\[$chain\]]
  if {[$port getNet] eq "NULL"} {
    $port connect [odb::dbNet_create $block [$port getName]]
  }
}
puts "top scan chains: $chains"

# SCAN FLOPS
# The scan swap and the spare clusters leave every SDFHx1 with its SI on a
# tie net. Spare flops join the chains like any other.
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "SDFHx1_ASAP7_75t_R"} {
    lappend flops $inst
  }
}
set flop_count [llength $flops]
if {$flop_count == 0} {
  error "$level has no scan flops"
}
if {$flop_count > $chains * $max_chain_length} {
  error "$flop_count scan flops do not fit $chains chains of $max_chain_length"
}

# A flop whose D comes from an input port through buffers alone is the first
# stage behind that port. Chains must not end on one, because its QN would
# then reach scan_out as well as the stage behind it.
proc driver_of {net} {
  if {$net eq "NULL"} {
    return {}
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list inst [$iterm getInst]]
    }
  }
  return {}
}

proc first_stage {flop} {
  set net [[$flop findITerm D] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    lassign [driver_of $net] kind source
    if {$kind eq "port"} {
      return 1
    }
    if {$kind ne "inst"} {
      return 0
    }
    set master [[$source getMaster] getName]
    if {![string match BUF* $master] && ![string match HB* $master]} {
      return 0
    }
    set net [[$source findITerm A] getNet]
  }
  return 0
}

# PARTITION CHAIN STAGES
# Each partition chain starts and ends in a flop of the top. Such a flop is
# found by tracing its data input back through buffers and inverters, to a
# partition chain's scan_in port or to a partition's scan_out pin. These
# flops take no place in the top's own chains.
proc inverter_count {master} {
  if {[regexp {^(INV|CKINV)} $master]} {
    return 1
  }
  if {[regexp {^(BUF|HB)} $master]} {
    return 0
  }
  return -1
}

# Source of a net through buffers and inverters: {port NAME PARITY},
# {partition INST/PIN PARITY} or {other {} 0}.
proc trace_source {net} {
  set parity 0
  for {set depth 0} {$depth < 16} {incr depth} {
    lassign [driver_of $net] kind source
    if {$kind eq "port"} {
      return [list port $source $parity]
    }
    if {$kind ne "inst"} {
      break
    }
    if {[[$source getMaster] getType] eq "BLOCK"} {
      foreach iterm [$source getITerms] {
        if {[$iterm getNet] eq $net && [$iterm isOutputSignal]} {
          return [list partition [$source getName]/[[$iterm getMTerm] getName] $parity]
        }
      }
      break
    }
    set inverts [inverter_count [[$source getMaster] getName]]
    if {$inverts < 0} {
      break
    }
    set parity [expr {$parity ^ $inverts}]
    set net [[$source findITerm A] getNet]
  }
  return [list other {} 0]
}

# Single load of a net through buffers and inverters, as for trace_source.
proc trace_load {net} {
  set parity 0
  for {set depth 0} {$depth < 16} {incr depth} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set ports [$net getBTerms]
    if {[llength $loads] + [llength $ports] != 1} {
      break
    }
    if {[llength $ports]} {
      return [list port [[lindex $ports 0] getName] $parity]
    }
    set inst [[lindex $loads 0] getInst]
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      return [list partition [$inst getName]/[[[lindex $loads 0] getMTerm] getName] $parity]
    }
    set inverts [inverter_count [[$inst getMaster] getName]]
    if {$inverts < 0} {
      break
    }
    set parity [expr {$parity ^ $inverts}]
    set net [[$inst findITerm Y] getNet]
  }
  return [list other {} 0]
}

proc port_chain {name} {
  if {[regexp {^scan_(?:in|out)\[(\d+)\]$} $name -> chain]} {
    return $chain
  }
  return -1
}

set stages {}
set own {}
foreach flop $flops {
  lassign [trace_source [[$flop findITerm D] getNet]] kind source
  if {($kind eq "port" && [port_chain $source] >= $chains)
      || ($kind eq "partition" && [string match {*/scan_out\[*} $source])} {
    lappend stages $flop
  } else {
    lappend own $flop
  }
}
set flops $own
set flop_count [llength $flops]
set partition_chains [expr {[llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_out\[*\]}]] - $chains}]
if {[llength $stages] != 2 * $partition_chains} {
  error "[llength $stages] flops start or end a partition chain, against $partition_chains partition chains"
}

# ORDER
# Chains take equal shares of the flops in strips from west to east, in the
# order of their ports along the south edge. Inside a strip a chain runs
# north and south in turn through an even number of columns, so it starts and
# ends at the south edge close to its ports.
set by_x [lsort -integer -index 1 [lmap flop $flops {list $flop {*}[center $flop]}]]
set column_pitch [expr {4.5 * $dbu}]
set orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $flop_count / $chains}]
  set last [expr {($chain + 1) * $flop_count / $chains - 1}]
  set strip [lrange $by_x $first $last]

  set west [lindex $strip 0 1]
  set east [lindex $strip end 1]
  set columns [expr {max(2, 2 * int(round(($east - $west) / (2.0 * $column_pitch))))}]
  set width [expr {max(1, ($east - $west + 1) / double($columns))}]

  set ranked {}
  foreach entry $strip {
    lassign $entry flop x y
    set column [expr {min($columns - 1, int(($x - $west) / $width))}]
    set rank [expr {$column % 2 ? -$y : $y}]
    lappend ranked [list $column $rank $x $flop]
  }
  set order [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $ranked]]] {lindex $entry 3}]

  # The tail moves back past any port stage.
  set end [expr {[llength $order] - 1}]
  set swap $end
  while {$swap >= 0 && [first_stage [lindex $order $swap]]} {
    incr swap -1
  }
  if {$swap < 0} {
    error "chain $chain holds only port stages"
  }
  if {$swap != $end} {
    set tail [lindex $order $end]
    lset order $end [lindex $order $swap]
    lset order $swap $tail
  }
  lappend orders $order
}

# STITCH
# SDFHx1 has only QN, so every flop hands on the complement of what it
# captured.
set old_ties {}
proc take_si {flop net} {
  set si [$flop findITerm SI]
  set old [$si getNet]
  if {$old ne "NULL"} {
    lappend ::old_ties $old
    release $si
  }
  $si connect $net
}

# The tie nets are dont_touch, which odb also enforces on a disconnect.
proc release {iterm} {
  set net [$iterm getNet]
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm disconnect
  $net setDoNotTouch $kept
}

proc qn_net {flop} {
  set qn [$flop findITerm QN]
  set net [$qn getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan_qn"]
    $qn connect $net
  }
  return $net
}

for {set chain 0} {$chain < $chains} {incr chain} {
  set order [lindex $orders $chain]

  # Each scan input gets a buffer beside its pin.
  set port [$block findBTerm scan_in\[$chain\]]
  set pin_box [$port getBBox]
  set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
  set buffered [odb::dbNet_create $block scan_in_buffered_$chain]
  [$buffer findITerm A] connect [$port getNet]
  [$buffer findITerm Y] connect $buffered
  set core [$block getCoreArea]
  $buffer setLocation [expr {max([$core xMin], [$pin_box xMin])}] [$core yMin]
  $buffer setPlacementStatus PLACED

  set net $buffered
  foreach flop $order {
    take_si $flop $net
    set net [qn_net $flop]
  }

  # The output buffer from synthesis drove a tie. It now carries the tail.
  set out_net [[$block findBTerm scan_out\[$chain\]] getNet]
  set out_buffer {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set out_buffer [$iterm getInst]
    }
  }
  if {$out_buffer eq {} || ![string match BUF* [[$out_buffer getMaster] getName]]} {
    error "scan_out\[$chain\] is not driven by a buffer"
  }
  set input [$out_buffer findITerm A]
  lappend old_ties [$input getNet]
  release $input
  $input connect $net
}

# PARTITION CHAIN STAGES
# Each stage flop takes its scan input from its data input, so it delays
# the partition's chain by one flop in both modes. The parity of a chain
# through it counts the inverters on both sides and the flop's QN.
set stage_ends {}
foreach flop [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $stages] {
  set d_net [[$flop findITerm D] getNet]
  take_si $flop $d_net
  lassign [trace_source $d_net] from_kind from before
  lassign [trace_load [qn_net $flop]] to_kind to after
  if {$from_kind eq "port" && $to_kind eq "partition" && [string match {*/scan_in\[*} $to]} {
    set chain [port_chain $from]
    set position 0
  } elseif {$from_kind eq "partition" && $to_kind eq "port"} {
    set chain [port_chain $to]
    set position 1
  } else {
    error "[$flop getName] runs from $from_kind '$from' to $to_kind '$to', not between a scan port and a partition"
  }
  if {$chain < $chains} {
    error "[$flop getName] is on chain $chain, one of the top's own"
  }
  lappend stage_ends [list $chain $position [$flop getName] [expr {$before ^ 1 ^ $after}] $from $to]
}
set stage_ends [lsort -integer -index 0 [lsort -integer -index 1 $stage_ends]]
puts "partition chain stages: [llength $stage_ends]"

# TIE CLEAN-UP
# Tie cells left without a load go, with their nets.
set removed 0
foreach net [lsort -unique $old_ties] {
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } elseif {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      lappend ties [$iterm getInst]
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    $net setDoNotTouch 0
    foreach tie $ties {
      $tie setDoNotTouch 0
      odb::dbInst_destroy $tie
      incr removed
    }
    odb::dbNet_destroy $net
  }
}
global_connect

# CHAIN REPORT
# Names are written as the netlist has them, without the DEF escapes.
set file [open $reports/chains.txt w]
puts $file "# chain position instance inverts"
for {set chain 0} {$chain < $chains} {incr chain} {
  set position 0
  foreach flop [lindex $orders $chain] {
    puts $file "$chain $position [string map {\\ {}} [$flop getName]] 1"
    incr position
  }
}
foreach stage $stage_ends {
  lassign $stage chain position name parity
  puts $file "$chain $position [string map {\\ {}} $name] $parity"
}
close $file

set summary [open $reports/stitch.txt w]
puts $summary "scan_flops $flop_count"
for {set chain 0} {$chain < $chains} {incr chain} {
  set order [lindex $orders $chain]
  set length 0.0
  set previous [center [lindex $order 0]]
  foreach flop [lrange $order 1 end] {
    set here [center $flop]
    set length [expr {$length + abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
    set previous $here
  }
  puts $summary [format "chain %d flops %d length_um %.0f ends_on %s" $chain [llength $order] \
    [expr {$length / $dbu}] [[lindex $order end] getName]]
}
foreach stage $stage_ends {
  lassign $stage chain position name parity from to
  puts $summary [format "chain %d stage %s from %s to %s inverts %d" $chain $name $from $to $parity]
}
puts $summary "tie_cells_removed $removed"
close $summary
puts [exec cat $reports/stitch.txt]

# REPAIR
# The chain nets are new, so their slew and load are repaired here, and the
# scan input buffers are legalized with the new cells.
read_constraints
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose -report_file_name $reports/stitch_check.txt
global_connect

estimate_parasitics -placement
write_stage_reports stitch

write_db $build/7_stitch.odb
