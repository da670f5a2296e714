source flow/setup.tcl

# B-STEP METAL-ONLY ECO
# Starts from the A-step estimator's final database (BSTEP_START) and makes
# the two changes of the B-step with spare cells only: no cell is added,
# moved or removed. Each spare gives up its tie to the cluster's tie cell and
# is wired into the change. The changed nets are then routed from M2 up, so
# the base layers and M1 stay those of the A-step. The gate-level patch
# follows the RTL patch in eco/bstep_rtl.patch:
#
#   freeze      = block_step_own | block_step_prev
#   tap commit  = stage 35 & ~freeze     (demixer tap gate enable)
#   lane commit = stage 36 & ~freeze     (phase-lane gate enable)
#   sticky      <= reset ? 0 : applied & saturated ? 1 : read of STATUS ? 0 : sticky
#   STATUS bit 3 = sticky
#
# The names below are the A-step netlist's. Each one is checked, so a
# netlist of another structure stops the script instead of patching it
# wrongly.

read_libraries
read_db $::env(BSTEP_START)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name in the start database"
  }
  return $net
}

proc inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name in the start database"
  }
  return $inst
}

proc pin_net {inst_name pin} {
  set net [[[inst $inst_name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "$inst_name/$pin is not connected"
  }
  return $net
}

# The driver of a net, as its instance.
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "[$net getName] has no driver"
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# START POINTS
# Registers give their inverted output QN. The flags' registers each drive an
# inverter whose output is the flag itself.
set own_n      [pin_net {u_blocks.block_step_own$_SDFFE_PN0P_} QN]
set prev_n     [pin_net {u_blocks.block_step_prev$_SDFFE_PN0P_} QN]
set stage35_n  [pin_net {tap_commit$_SDFF_PN0_} QN]
set stage36_n  [pin_net {lane_commit$_SDFF_PN0_} QN]
set reset      [pin_net {srst_n_q$_DFF_P_} QN]
set valid_n    [pin_net {u_registers.request_valid$_SDFF_PN0_} QN]
set write_n    [pin_net {u_registers.request_write$_DFF_P_} QN]
for {set bit 0} {$bit < 6} {incr bit} {
  set addr_n($bit) [pin_net "u_registers.request_addr\\\[$bit\\\]\$_DFF_P_" QN]
}
set saturated  [net tap_saturated]
set response3  [inst {u_registers.response_value\[3\]$_DFF_P_}]
set read3      [[$response3 findITerm D] getNet]

# The two gate enables: an OR2 of the reset side (A) and the commit (B).
set tap_or [driver [net u_demixer.u_tap_gate.enable]]
set lane_or [driver [net u_lanes.u_lane_gate.enable]]
foreach {or commit_flop} [list $tap_or {tap_commit$_SDFF_PN0_} $lane_or {lane_commit$_SDFF_PN0_}] {
  if {![string match OR2* [[$or getMaster] getName]]} {
    error "[$or getName] is [[$or getMaster] getName], not an OR2"
  }
  # B must come from the commit register through inverters and buffers only.
  set net [[$or findITerm B] getNet]
  set flop [inst $commit_flop]
  while {[driver $net] ne $flop} {
    set gate [driver $net]
    if {![regexp {^(BUF|INV)} [[$gate getMaster] getName]]} {
      error "[$or getName]/B is not fed by $commit_flop through buffers"
    }
    set net [[$gate findITerm A] getNet]
  }
}

# SPARES
set used {}
proc take {type x y} {
  set best {}
  set distance inf
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![regexp "^spare_\\d+_[string tolower $type]\$" $name] || $name in $::used} {
      continue
    }
    lassign [center $inst] cx cy
    set d [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$d < $distance} {
      set distance $d
      set best $inst
    }
  }
  if {$best eq {}} {
    error "no free spare $type"
  }
  lappend ::used [$best getName]
  $best setDoNotTouch 0
  return $best
}

set changed_nets {}
proc touch {net} {
  $net setDoNotTouch 0
  if {$net ni $::changed_nets} {
    lappend ::changed_nets $net
  }
}

# A gate of a change: a spare of TYPE near (x, y), its inputs on the given
# nets, its output on a new net that is returned. Inputs that the gate does
# not use stay on the tie net.
set log {}
proc gate {change type x y inputs {output {}}} {
  set inst [take $type $x $y]
  foreach {pin net} $inputs {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
      touch [$iterm getNet]
      $iterm disconnect
    }
    $iterm connect $net
    touch $net
  }
  set out_pin [expr {$type eq "SDFHx1" ? "QN" : "Y"}]
  set iterm [$inst findITerm $out_pin]
  if {$output eq {}} {
    set output [odb::dbNet_create $::block "bstep_[$inst getName]"]
  }
  if {[$iterm getNet] ne "NULL"} {
    error "spare [$inst getName] already drives [[$iterm getNet] getName]"
  }
  $iterm connect $output
  touch $output
  lappend ::log [list $change [$inst getName] [[$inst getMaster] getName]]
  return $output
}

proc reconnect {inst pin net} {
  set iterm [$inst findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

# The stitched chains are the A-step's: the final stage compares its traced
# chains with them.
file copy -force [file dirname $::env(BSTEP_START)]/reports/chains.txt $reports/chains.txt

# Incremental global routing starts before any edit, so that it sees the new
# nets and the changed ones.
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
global_route -start_incremental

# CHANGE 1: FREEZE
lassign [center $tap_or] x y
set freeze [gate freeze NAND2xp5 $x $y [list A $own_n B $prev_n]]
set tap_applied [gate freeze NOR2xp33 $x $y [list A $stage35_n B $freeze]]
lassign [center $lane_or] x y
set lane_applied [gate freeze NOR2xp33 $x $y [list A $stage36_n B $freeze]]
reconnect $tap_or B $tap_applied
reconnect $lane_or B $lane_applied

# CHANGE 2: STICKY SATURATION BIT
# The saturation flag comes late in the cycle (it ends the demixer's
# clipping logic), so it enters the last gate before the flop, and that gate
# and the flop are taken near the flag's driver. The spare flop stores the
# inverse of the bit, so that QN is the bit itself:
#   D = ~(saturated & applied & ~reset | keep & ~reset),  keep = sticky & ~clear
lassign [center $response3] x y
set x1 [gate sticky NAND2xp5 $x $y [list A $addr_n(4) B $addr_n(3)]]
set x2 [gate sticky NAND2xp5 $x $y [list A $addr_n(2) B $addr_n(1)]]
set y1 [gate sticky NOR2xp33 $x $y [list A $x1 B $x2]]
set w1 [gate sticky NAND2xp5 $x $y [list A $y1 B $addr_n(0)]]
# status: the request register holds address 0x20, read or not, as the
# read data register takes the STATUS word every cycle
set status [gate sticky NOR2xp33 $x $y [list A $w1 B $addr_n(5)]]
set w2 [gate sticky NAND2xp5 $x $y [list A $status B $write_n]]
# clear: a read of STATUS in the request register
set clear [gate sticky NOR2xp33 $x $y [list A $w2 B $valid_n]]
lassign [center [driver $saturated]] sx sy
set sticky_flop [take SDFHx1 $sx $sy]
lappend ::log [list sticky [$sticky_flop getName] [[$sticky_flop getMaster] getName]]
set sticky [[$sticky_flop findITerm QN] getNet]
set sticky_n [gate sticky INVx1 $sx $sy [list A $sticky]]
set keep [gate sticky NOR2xp33 $sx $sy [list A $sticky_n B $clear]]
set running [gate sticky INVx1 $sx $sy [list A $reset]]
set applied_n [gate sticky INVx1 $sx $sy [list A $tap_applied]]
set applied [gate sticky NOR2xp33 $sx $sy [list A $applied_n B $reset]]
set d [gate sticky AOI22xp5 $sx $sy [list A1 $saturated A2 $applied B1 $keep B2 $running]]
# The flop keeps its clock, scan enable and chain; only D changes.
reconnect $sticky_flop D $d
# STATUS bit 3 = read_value[3] | (address is STATUS & sticky)
set c [gate sticky NAND2xp5 $x $y [list A $status B $sticky]]
set old_n [gate sticky INVx1 $x $y [list A $read3]]
set bit3 [gate sticky NAND2xp5 $x $y [list A $old_n B $c]]
reconnect $response3 D $bit3

# REPORT
set file [open $reports/bstep_spares.txt w]
foreach change {freeze sticky} {
  set names {}
  foreach entry $log {
    if {[lindex $entry 0] eq $change} {
      lappend names "[lindex $entry 1] [lindex $entry 2]"
    }
  }
  puts $file "change $change gates [llength $names]"
  foreach name $names {
    puts $file "  $name"
  }
}
close $file
puts [exec cat $reports/bstep_spares.txt]

# DANGLING NETS
# A net left with its driver alone (the inverter that fed the lane gate's
# enable, a tie whose spares were all taken) is taken off that pin and
# deleted. The driving cell stays in place, unconnected at its output, as
# every unused spare is.
set kept {}
set dangling {}
foreach net $changed_nets {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend kept $net
    continue
  }
  lappend dangling [$net getName]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  foreach iterm [$net getITerms] {
    $iterm disconnect
  }
  odb::dbNet_destroy $net
}
set changed_nets $kept
puts "nets left with one pin and deleted: $dangling"

# ROUTING
# Every net whose pins changed loses its wiring and is routed again from M2
# up; the rest of the wiring stays where the router leaves it.
foreach net $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $reports/bstep_route_drc.rpt -verbose 1
global_connect

set file [open $reports/bstep_nets.txt w]
foreach net $changed_nets {
  puts $file [$net getName]
}
close $file
puts "changed nets: [llength $changed_nets]"

# Every changed net must have its wiring now.
set unrouted {}
foreach net $changed_nets {
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  error "[llength $unrouted] changed nets without wires: [lrange $unrouted 0 4]"
}
write_db $build/10_eco.odb
