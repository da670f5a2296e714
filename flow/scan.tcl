source flow/setup.tcl

load_checkpoint 3_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_flop [$db findMaster SDFHx1_ASAP7_75t_R]
set tie_cell [$db findMaster TIELOx1_ASAP7_75t_R]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net in $level"
}

# PLAIN FLOPS
# The synchronizer's DFFASRHQNx1 has no scan twin and stays as it is. A flop
# with a Q output or a falling clock would need more than a master swap.
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFFHQN* $master]} {
    lappend plain $inst
  } elseif {[string match DFF* $master] && ![string match DFFASRHQN* $master]} {
    error "[$inst getName] is a $master, which has no QN scan twin"
  }
}
set plain [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $plain]

# SWAP
# Scan inputs are tied low until the chains are stitched after placement.
# Flops are taken in name order, so a tie cell serves one register bank.
set tie_fanout 16
set count 0
set tie_nets {}
foreach inst $plain {
  if {$count % $tie_fanout == 0} {
    set tie_name [format "scan_tie_%d" [expr {$count / $tie_fanout}]]
    set tie [odb::dbInst_create $block $tie_cell $tie_name]
    set tie_net [odb::dbNet_create $block ${tie_name}_net]
    [$tie findITerm L] connect $tie_net
    lappend tie_nets $tie_net
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst

  # A flop that the floorplan fixed keeps its place.
  set flop [odb::dbInst_create $block $scan_flop $name]
  if {$status in {FIRM LOCKED}} {
    $flop setOrient $orient
    $flop setLocation {*}$location
    $flop setPlacementStatus $status
  }
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect $tie_net
  incr count
}
global_connect

# Repair must not buffer the tie nets, which stitching will take apart.
foreach net $tie_nets {
  $net setDoNotTouch 1
}

# REPORTS
set remaining 0
foreach inst [$block getInsts] {
  if {[string match DFFHQN* [[$inst getMaster] getName]]} {
    incr remaining
  }
}
set file [open $reports/scan.txt w]
puts $file "swapped_flops $count"
puts $file "scan_tie_cells [expr {($count + $tie_fanout - 1) / $tie_fanout}]"
puts $file "remaining_plain_flops $remaining"
close $file
puts "swapped $count flops to SDFHx1, $remaining plain flops left"
if {$remaining} {
  error "$remaining plain flops left after the swap"
}

read_constraints
write_stage_reports scan

write_db $build/4_scan.odb
