source flow/setup.tcl
source flow/eco_route.tcl

# B-STEP METAL-ONLY ECO
# Starts from the A-step estimator's final database (BSTEP_START) and makes
# the two changes of the B-step with spare cells only: no cell is added,
# moved or removed. The gate-level patch follows the RTL patch in
# eco/bstep_rtl.patch:
#
#   freeze      = block_step_own | block_step_prev
#   tap commit  = stage 35 & ~freeze     (demixer tap gate enable)
#   lane commit = stage 36 & ~freeze     (phase-lane gate enable)
#   sticky      <= reset ? 0 : applied & saturated ? 1 : read of STATUS ? 0 : sticky
#   STATUS bit 3 = read_value[3] | (address is STATUS & sticky)
#
# Every pin of a changed net keeps the VIA12 that the A-step put on it, and
# a spare's output gets one that lies inside its M1 pin, so M1 is unchanged.
# The names below are the A-step netlist's. Each one is checked, so a
# netlist of another structure stops the script instead of patching it
# wrongly.

read_libraries
read_db $::env(BSTEP_START)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
# Track offsets and margins below are in nanometres.
set dbu [$block getDbUnitsPerMicron]
if {$dbu != 1000} {
  error "the database has $dbu units per micron, not 1000"
}
set logs $build/logs
file mkdir $logs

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
# Registers give their inverted output QN.
set own_n      [pin_net {u_blocks.block_step_own$_SDFFE_PN0P_} QN]
set prev_n     [pin_net {u_blocks.block_step_prev$_SDFFE_PN0P_} QN]
set stage35_n  [pin_net {tap_commit$_SDFF_PN0_} QN]
set reset      [pin_net {srst_n_q$_DFF_P_} QN]
set valid_n    [pin_net {u_registers.request_valid$_SDFF_PN0_} QN]
set write_n    [pin_net {u_registers.request_write$_DFF_P_} QN]
set request_x 0
set request_y 0
for {set bit 0} {$bit < 6} {incr bit} {
  set flop "u_registers.request_addr\\\[$bit\\\]\$_DFF_P_"
  set addr_n($bit) [pin_net $flop QN]
  lassign [center [inst $flop]] x y
  incr request_x $x
  incr request_y $y
}
set request_x [expr {$request_x / 6}]
set request_y [expr {$request_y / 6}]
set saturated  [net tap_saturated]
set response3  [inst {u_registers.response_value\[3\]$_DFF_P_}]
set read3      [[$response3 findITerm D] getNet]

# The two gate enables: an OR2 of the reset side (A) and the commit (B). B
# must come from the commit register through buffers and an odd number of
# inverters, since the register gives QN.
set tap_or [driver [net u_demixer.u_tap_gate.enable]]
set lane_or [driver [net u_lanes.u_lane_gate.enable]]
foreach {or commit_flop} [list $tap_or {tap_commit$_SDFF_PN0_} $lane_or {lane_commit$_SDFF_PN0_}] {
  if {![string match OR2* [[$or getMaster] getName]]} {
    error "[$or getName] is [[$or getMaster] getName], not an OR2"
  }
  set net [[$or findITerm B] getNet]
  set flop [inst $commit_flop]
  set inversions 0
  while {[driver $net] ne $flop} {
    set gate [driver $net]
    if {![regexp {^(BUF|INV)} [[$gate getMaster] getName]]} {
      error "[$or getName]/B is not fed by $commit_flop through buffers"
    }
    if {[string match INV* [[$gate getMaster] getName]]} {
      incr inversions
    }
    set net [[$gate findITerm A] getNet]
  }
  if {$inversions % 2 == 0} {
    error "[$or getName]/B is the inverse of $commit_flop"
  }
}
set stage36 [[$lane_or findITerm B] getNet]

set spots {}

# SPARES
# A function is made by the nearest free spare that can make it, with each
# pin on the input that the list gives. AOI22 and OAI22 also serve as NAND2
# and NOR2, with inputs paired or left on the tie, at a cost of 2 um.
set used {}
set functions {
  inv   {{INVx1 {A 0} 0} {NAND2xp5 {A 0 B 0} 3000} {NOR2xp33 {A 0 B 0} 3000}}
  nand  {{NAND2xp5 {A 0 B 1} 0} {OAI22xp5 {A1 0 A2 0 B1 1 B2 1} 2000} {OAI22xp5 {A1 0 B1 1} 2000}
         {AOI22xp5 {A1 0 A2 1} 2000}}
  nor   {{NOR2xp33 {A 0 B 1} 0} {AOI22xp5 {A1 0 A2 0 B1 1 B2 1} 2000}}
  aoi21 {{AOI22xp5 {A1 0 A2 1 B1 2 B2 2} 0}}
  flop  {{SDFHx1 {} 0}}
}

proc m1_boxes {iterm} {
  set boxes {}
  foreach geometry [$iterm getGeometries] {
    lassign $geometry layer rect
    if {[$layer getName] eq "M1"} {
      lappend boxes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  return $boxes
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

# TIE PADS
# The A-step wired every input of a cluster to its tie, so the VIA12 pads of
# neighbouring inputs may stand 54 nm apart on one M2 track. Those must stay
# on one net: two inputs whose pads share a track closer than 90 nm are
# never put on different nets. At 72 nm, the route had no room to reach
# both pads and left a short between them (the flop's gate's A1 and A2 in
# a trial of run 22).
set via12 [$tech findVia VIA12]
set m1 [$tech findLayer M1]
foreach box [$via12 getBoxes] {
  if {[$box getTechLayer] eq $m1} {
    set enclosure [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
lassign $enclosure ex1 ey1 ex2 ey2
set pin_pads {}
set pad_owner {}
foreach net [$block getNets] {
  if {![regexp {^spare_\d+_tie_net$} [$net getName]] || [$net getWire] eq "NULL"} {
    continue
  }
  set pads {}
  foreach shape [shape_list [$net getWire]] {
    if {[llength $shape] == 3 && [lindex $shape 0] eq "VIA12"} {
      lappend pads [lrange $shape 1 2]
    }
  }
  foreach iterm [$net getITerms] {
    set key "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    foreach pad $pads {
      lassign $pad x y
      set box [list [expr {$x + $ex1}] [expr {$y + $ey1}] [expr {$x + $ex2}] [expr {$y + $ey2}]]
      foreach pin_box [m1_boxes $iterm] {
        if {[overlaps $box $pin_box]} {
          dict lappend pin_pads $key $pad
          dict set pad_owner $pad [list [$net getName] $key]
          break
        }
      }
    }
  }
}

# The pads that the inputs of INST would give to other nets, checked against
# the pads around them.
proc pads_clear {inst labels} {
  set name [$inst getName]
  set changed {}
  foreach iterm [$inst getITerms] {
    set key "$name/[[$iterm getMTerm] getName]"
    if {[dict exists $labels [[$iterm getMTerm] getName]] && [dict exists $::pin_pads $key]} {
      foreach pad [dict get $::pin_pads $key] {
        dict set changed $pad [dict get $labels [[$iterm getMTerm] getName]]
      }
    }
  }
  dict for {pad label} $changed {
    lassign $pad x y
    dict for {other owner} $::pad_owner {
      lassign $other ox oy
      if {$other eq $pad || abs($oy - $y) >= 36 || abs($ox - $x) >= 90} {
        continue
      }
      set other_label [expr {[dict exists $changed $other] ? [dict get $changed $other] : [lindex $owner 0]}]
      if {$other_label ne $label} {
        return 0
      }
    }
  }
  return 1
}

# NEW VIAS ON SPARE OUTPUTS
# A spare's output has no via in the A-step. Its VIA12 goes on an M2 track
# where the via's M1 enclosure lies inside the pin's bar, so the M1 layer
# stays as it is, and away from other vias and M2 wires.
set m2_tracks {45 81 117 153 189 225}
set row_height 270
set margin 400
set regions {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_\d+_(invx1|nand2xp5|nor2xp33|aoi22xp5|oai22xp5)$} [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  lappend regions [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
set region_bins {}
foreach region $regions {
  lassign $region x1 y1 x2 y2
  for {set i [expr {$x1 / 1000}]} {$i <= $x2 / 1000} {incr i} {
    for {set j [expr {$y1 / 1000}]} {$j <= $y2 / 1000} {incr j} {
      dict set region_bins $i,$j 1
    }
  }
}
proc near_regions {box} {
  lassign $box x1 y1 x2 y2
  for {set i [expr {$x1 / 1000}]} {$i <= $x2 / 1000} {incr i} {
    for {set j [expr {$y1 / 1000}]} {$j <= $y2 / 1000} {incr j} {
      if {[dict exists $::region_bins $i,$j]} {
        return 1
      }
    }
  }
  return 0
}
set vias {}
foreach via [concat [$tech getVias] [$block getVias]] {
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getName] eq "M2"} {
      dict set vias [$via getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
# Every M2 shape of the A-step with its net, in bins of 1 um: the fixed
# shapes that the landings below are checked against.
set fixed_bins {}
# Each entry is the net's name, 1 for a shape that stays whatever is routed
# (a cell's pin or obstruction, a special wire) or 0 for a wire, and the box.
proc add_fixed {name always box} {
  lassign $box x1 y1 x2 y2
  for {set i [expr {$x1 / 1000}]} {$i <= $x2 / 1000} {incr i} {
    for {set j [expr {$y1 / 1000}]} {$j <= $y2 / 1000} {incr j} {
      dict lappend ::fixed_bins $i,$j [list $name $always {*}$box]
    }
  }
}
set cuts {}
set m2_boxes {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set net_name [$net getName]
  foreach shape [shape_list $wire] {
    if {[llength $shape] == 3} {
      lassign $shape name x y
      if {$name eq "VIA12"} {
        lappend cuts [list $x $y]
      }
      if {[dict exists $vias $name]} {
        lassign [dict get $vias $name] x1 y1 x2 y2
        set box [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
        add_fixed $net_name 0 $box
        if {[near_regions $box]} {
          lappend m2_boxes $box
        }
      }
    } elseif {[lindex $shape 0] eq "M2"} {
      add_fixed $net_name 0 [lrange $shape 1 4]
      if {[near_regions [lrange $shape 1 4]]} {
        lappend m2_boxes [lrange $shape 1 4]
      }
    }
  }
}
foreach net [$block getNets] {
  foreach special_wire [$net getSWires] {
    foreach box [$special_wire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M2"} {
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        add_fixed [$net getName] 1 $rect
        if {[near_regions $rect]} {
          lappend m2_boxes $rect
        }
      }
    }
  }
}
# M2 pins and obstructions of the cells whose masters have any
set m2_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set shapes [$master getObstructions]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        lappend shapes {*}[$mpin getGeometry]
      }
    }
    foreach shape $shapes {
      if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq "M2"} {
        dict set m2_masters [$master getName] 1
        break
      }
    }
  }
}

foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set near [near_regions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  set fixed [dict exists $m2_masters [[$inst getMaster] getName]]
  if {!$near && !$fixed} {
    continue
  }
  foreach iterm [$inst getITerms] {
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if {[$layer getName] eq "M2"} {
        set pin_box [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        if {$near} {
          lappend m2_boxes $pin_box
        }
        set pin_net [expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}]
        add_fixed $pin_net 1 $pin_box
      }
    }
  }
  # Obstructions (the scan flop's M2 wiring) in the cell's orientation
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set orient [$inst getOrient]
  foreach obstruction [[$inst getMaster] getObstructions] {
    set layer [$obstruction getTechLayer]
    if {$layer eq "NULL" || [$layer getName] ne "M2"} {
      continue
    }
    set x1 [$obstruction xMin]
    set x2 [$obstruction xMax]
    set y1 [$obstruction yMin]
    set y2 [$obstruction yMax]
    if {$orient in {MY R180}} {
      lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
    }
    if {$orient in {MX R180}} {
      lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
    }
    if {$orient ni {R0 MX MY R180}} {
      error "[$inst getName] has orientation $orient"
    }
    set obstruction_box [list [expr {[$box xMin] + $x1}] [expr {[$box yMin] + $y1}] \
      [expr {[$box xMin] + $x2}] [expr {[$box yMin] + $y2}]]
    if {$near} {
      lappend m2_boxes $obstruction_box
    }
    add_fixed "" 1 $obstruction_box
  }
}

# M2 shapes in bins of 1 um, for the search below
proc bin_keys {box} {
  lassign $box x1 y1 x2 y2
  set keys {}
  for {set i [expr {$x1 / 1000}]} {$i <= $x2 / 1000} {incr i} {
    for {set j [expr {$y1 / 1000}]} {$j <= $y2 / 1000} {incr j} {
      lappend keys $i,$j
    }
  }
  return $keys
}
set cut_bins {}
foreach cut $cuts {
  lassign $cut x y
  dict lappend cut_bins [expr {$x / 1000}],[expr {$y / 1000}] $cut
}
set m2_bins {}
foreach box $m2_boxes {
  foreach key [bin_keys $box] {
    dict lappend m2_bins $key $box
  }
}

lassign [dict get $vias VIA12] px1 py1 px2 py2
# A free spot for the VIA12 of a spare's output, reserved when found.
proc output_spot {iterm} {
  global cut_bins m2_bins m2_tracks row_height ex1 ey1 ex2 ey2 px1 py1 px2 py2
  set candidates {}
  foreach bar [m1_boxes $iterm] {
    lassign $bar x1 y1 x2 y2
    if {$x2 - $x1 != $ex2 - $ex1} {
      continue
    }
    set x [expr {($x1 + $x2) / 2}]
    set middle [expr {($y1 + $y2) / 2}]
    for {set row [expr {$y1 / $row_height}]} {$row <= $y2 / $row_height} {incr row} {
      foreach offset $m2_tracks {
        set y [expr {$row * $row_height + $offset}]
        if {$y + $ey1 < $y1 || $y + $ey2 > $y2} {
          continue
        }
        lappend candidates [list [expr {abs($y - $middle)}] $x $y]
      }
    }
  }
  set chosen {}
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate distance x y
    set clear 1
    set nearby {}
    foreach key [bin_keys [list [expr {$x - 100}] [expr {$y - 100}] [expr {$x + 100}] [expr {$y + 100}]]] {
      if {[dict exists $cut_bins $key]} {
        lappend nearby {*}[dict get $cut_bins $key]
      }
    }
    foreach cut $nearby {
      lassign $cut cx cy
      if {(abs($cy - $y) < 36 && abs($cx - $x) < 90) || (abs($cy - $y) < 72 && abs($cx - $x) < 36)} {
        set clear 0
        break
      }
    }
    set pad [list [expr {$x + $px1 - 45}] [expr {$y + $py1 - 18}] [expr {$x + $px2 + 45}] [expr {$y + $py2 + 18}]]
    lassign [list [expr {$x + $px1}] [expr {$y + $py1}] [expr {$x + $px2}] [expr {$y + $py2}]] qx1 qy1 qx2 qy2
    set nearby {}
    foreach key [bin_keys [list [expr {$qx1 - 100}] [expr {$qy1 - 100}] [expr {$qx2 + 100}] [expr {$qy2 + 100}]]] {
      if {[dict exists $m2_bins $key]} {
        lappend nearby {*}[dict get $m2_bins $key]
      }
    }
    foreach box $nearby {
      lassign $box bx1 by1 bx2 by2
      set dx [expr {max($bx1 - $qx2, $qx1 - $bx2)}]
      set dy [expr {max($by1 - $qy2, $qy1 - $by2)}]
      # corner spacing to a shape off both the pad's rows and columns
      if {!$clear || [overlaps $pad $box] || ($dx > 0 && $dy > 0 && $dx < 36 && $dy < 36)} {
        set clear 0
        break
      }
    }
    if {$clear} {
      set chosen [list $x $y]
      break
    }
  }
  if {$chosen ne {}} {
    lassign $chosen x y
    dict lappend cut_bins [expr {$x / 1000}],[expr {$y / 1000}] $chosen
    set box [list [expr {$x + $px1}] [expr {$y + $py1}] [expr {$x + $px2}] [expr {$y + $py2}]]
    foreach key [bin_keys $box] {
      dict lappend m2_bins $key $box
    }
  }
  return $chosen
}

proc take {function x y {inputs {}}} {
  set candidates {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_\d+_([a-z0-9]+)$} $name -> type] || $name in $::used} {
      continue
    }
    foreach candidate [dict get $::functions $function] {
      lassign $candidate master pins cost
      if {[string tolower $master] ne $type} {
        continue
      }
      lassign [center $inst] cx cy
      lappend candidates [list [expr {abs($cx - $x) + abs($cy - $y) + $cost}] $inst $pins]
    }
  }
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate distance inst pins
    set labels {}
    foreach {pin index} $pins {
      # An input is a net, or "label:NAME" for a net that is made later.
      set input [lindex $inputs $index]
      if {[string match label:* $input]} {
        dict set labels $pin [string range $input 6 end]
      } else {
        dict set labels $pin [$input getName]
      }
    }
    if {![pads_clear $inst $labels]} {
      continue
    }
    if {$function ne "flop"} {
      set spot [output_spot [$inst findITerm Y]]
      if {$spot eq {}} {
        continue
      }
      dict set ::spots [$inst getName] $spot
    }
    dict for {pin label} $labels {
      foreach pad [dict get $::pin_pads "[$inst getName]/$pin"] {
        dict set ::pad_owner $pad [list $label "[$inst getName]/$pin"]
      }
    }
    lappend ::used [$inst getName]
    $inst setDoNotTouch 0
    return [list $inst $pins]
  }
  error "no free spare for $function near $x $y"
}

set changed_nets {}
proc touch {net} {
  $net setDoNotTouch 0
  if {$net ni $::changed_nets} {
    lappend ::changed_nets $net
  }
}

proc reconnect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    touch [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# A gate of a change, near (x, y): its inputs on the given nets, its output
# on a new net that is returned.
set log {}
set spare_outputs {}
proc gate {change function x y inputs} {
  return [wire_gate $change [take $function $x $y $inputs] $inputs]
}

# A spare that take returned earlier, wired to its inputs now.
proc wire_gate {change taken inputs} {
  lassign $taken inst pins
  foreach {pin index} $pins {
    reconnect $inst $pin [lindex $inputs $index]
  }
  set iterm [$inst findITerm Y]
  if {[$iterm getNet] ne "NULL"} {
    error "spare [$inst getName] already drives [[$iterm getNet] getName]"
  }
  set output [odb::dbNet_create $::block "bstep_[$inst getName]"]
  $iterm connect $output
  touch $output
  lappend ::spare_outputs $iterm
  lappend ::log [list $change [$inst getName] [[$inst getMaster] getName]]
  return $output
}

# The stitched chains are the A-step's: the final stage compares its traced
# chains with them.
file copy -force $::env(BSTEP_CHAINS) $reports/chains.txt

# Incremental global routing starts before any edit, so that it sees the new
# nets and the changed ones.
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
global_route -start_incremental

# CHANGE 1: FREEZE
# The lane gate's enable keeps its inverter, whose output feeds a spare
# inverter, so that no net of the A-step is left without a load.
lassign [center $tap_or] x y
set freeze [gate freeze nand $x $y [list $own_n $prev_n]]
set tap_applied [gate freeze nor $x $y [list $stage35_n $freeze]]
reconnect $tap_or B $tap_applied
lassign [center $lane_or] x y
set lane_idle [gate freeze inv $x $y [list $stage36]]
set lane_applied [gate freeze nor $x $y [list $lane_idle $freeze]]
reconnect $lane_or B $lane_applied

# CHANGE 2: STICKY SATURATION BIT
# The saturation flag comes last in the cycle (about 1,040 ps at SS), so it
# enters the flop's own gate, and that gate and the spare flop are taken
# first, next to the flag's driver. The spare flop stores the inverse of the
# bit, so that QN is the bit itself:
#   D = ~(saturated & applied | keep)
#   applied = tap_applied & ~reset
#   keep = sticky & ~reset & ~clear
# The A-step wired the spares' inputs to their ties with VIA12 pads 54 nm
# apart on one track, so the AOI22's B1 and B2 stay on one net (an AOI21);
# the flag goes to A2, the faster of the two A inputs. Spares whose input
# nets are made later are taken with those nets' labels and wired after.
lassign [center [driver $saturated]] x y
set d_gate [take aoi21 $x $y [list label:applied $saturated label:keep]]
lassign [center [lindex $d_gate 0]] flop_x flop_y
lassign [take flop $flop_x $flop_y] sticky_flop
lappend ::log [list sticky [$sticky_flop getName] [[$sticky_flop getMaster] getName]]
set sticky [[$sticky_flop findITerm QN] getNet]
# The clear's last two gates, before the early ones take the spares there.
set keep_n_gate [take nand $flop_x $flop_y [list label:sticky_kept label:clear_n]]
set keep_gate [take inv $flop_x $flop_y [list label:keep_n]]

# The clear is the read of STATUS (address 0x20): a balanced decode of its
# eight terms next to the request register, then its last gates a sixth of
# the way to the flop, where one inverter drives the long wire.
set x $request_x
set y $request_y
set high [gate sticky nand $x $y [list $addr_n(4) $addr_n(3)]]
set middle [gate sticky nand $x $y [list $addr_n(2) $addr_n(1)]]
set low_read [gate sticky nand $x $y [list $addr_n(0) $write_n]]
set upper_zero [gate sticky nor $x $y [list $high $middle]]
set low_bits [gate sticky nor $x $y [list $low_read $addr_n(5)]]
set x [expr {$request_x + ($flop_x - $request_x) / 6}]
set y [expr {$request_y + ($flop_y - $request_y) / 6}]
set status_read_n [gate sticky nand $x $y [list $upper_zero $low_bits]]
set clear [gate sticky nor $x $y [list $status_read_n $valid_n]]
set clear_n [gate sticky inv $x $y [list $clear]]

# STATUS bit 3: the request register holds address 0x20, read or not, as
# the read data register takes the STATUS word every cycle. The decode's
# first gate sits beside the gate that it shares with the clear, the next
# one beside it, and the NAND with the bit half way to the read data
# register, so that a NAND2 drives the longer part of the wire, not a
# NOR2xp33.
lassign [center [driver $upper_zero]] x y
set status_n [gate sticky nand $x $y [list $upper_zero $addr_n(0)]]
lassign [center [driver $status_n]] x y
set status [gate sticky nor $x $y [list $status_n $addr_n(5)]]
lassign [center $response3] response_x response_y
set x [expr {($request_x + $response_x) / 2}]
set y [expr {($request_y + $response_y) / 2}]
set read_sticky_n [gate sticky nand $x $y [list $status $sticky]]
set x $response_x
set y $response_y
set old_n [gate sticky inv $x $y [list $read3]]
set bit3 [gate sticky nand $x $y [list $old_n $read_sticky_n]]
reconnect $response3 D $bit3

# Next to the flop: the early terms, then the gates taken first.
set x $flop_x
set y $flop_y
set sticky_n [gate sticky inv $x $y [list $sticky]]
set sticky_kept [gate sticky nor $x $y [list $sticky_n $reset]]
set applied_n [gate sticky inv $x $y [list $tap_applied]]
set applied [gate sticky nor $x $y [list $applied_n $reset]]
set keep_n [wire_gate sticky $keep_n_gate [list $sticky_kept $clear_n]]
set keep [wire_gate sticky $keep_gate [list $keep_n]]
set d [wire_gate sticky $d_gate [list $applied $saturated $keep]]
# The flop keeps its clock, scan enable and chain; only D changes.
reconnect $sticky_flop D $d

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

# Every changed net must keep a driver and a load.
foreach net $changed_nets {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    error "net [$net getName] is left with one pin"
  }
}

# LANDINGS
# Each pin of a changed net is reached through the A-step's VIA12 on it,
# which may have belonged to another net (a spare's input on its tie). Those
# vias are the pool; every one of them must land a pin.
# A pin with an M2 shape of its own (the scan flop's D) is reached on it.
proc m2_pad {iterm} {
  foreach geometry [$iterm getGeometries] {
    lassign $geometry layer rect
    if {[$layer getName] eq "M2"} {
      return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  return {}
}

proc land {nets} {
  lassign $::enclosure ex1 ey1 ex2 ey2
  set pool {}
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    foreach shape [shape_list $wire] {
      if {[llength $shape] == 3} {
        if {[lindex $shape 0] eq "VIA12"} {
          lappend pool [lrange $shape 1 2]
        }
      } elseif {[lindex $shape 0] eq "M1"} {
        error "net [$net getName] has M1 wiring, which this ECO does not keep"
      }
    }
  }
  set landings {}
  set landed {}
  set bare {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set pin_boxes [m1_boxes $iterm]
      set found 0
      foreach via $pool {
        lassign $via x y
        set box [list [expr {$x + $ex1}] [expr {$y + $ey1}] [expr {$x + $ex2}] [expr {$y + $ey2}]]
        foreach pin_box $pin_boxes {
          if {[overlaps $box $pin_box]} {
            lappend landings [list [$net getName] [[$iterm getInst] getName] [[$iterm getMTerm] getName] via $x $y]
            dict set landed $via 1
            set found 1
            break
          }
        }
      }
      if {!$found && [m2_pad $iterm] ne {}} {
        lappend landings [list [$net getName] [[$iterm getInst] getName] [[$iterm getMTerm] getName] pad]
        set found 1
      }
      if {!$found} {
        if {$iterm ni $::spare_outputs} {
          error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no VIA12 in the A-step"
        }
        lappend bare $iterm
      }
    }
  }
  foreach via $pool {
    if {![dict exists $landed $via]} {
      error "the A-step's VIA12 at $via lands no pin of a routed net"
    }
  }
  return [list $landings $bare [llength $pool]]
}
lassign [land $changed_nets] landings bare pool_size

foreach iterm $bare {
  set name [[$iterm getInst] getName]
  lassign [dict get $spots $name] x y
  lappend landings [list [[$iterm getNet] getName] $name [[$iterm getMTerm] getName] via $x $y]
  puts "new VIA12 on $name/[[$iterm getMTerm] getName] at $x $y"
}
set file [open $reports/bstep_landings.txt w]
puts $file "landings [llength $landings], A-step vias $pool_size, new vias on spare outputs [llength $bare]"
puts $file [join $landings \n]
close $file

# The markers of a whole-die check that name a routed net: against a held
# net, against another routed net (the session holds each landing's via as
# special wiring, which it does not hold to corner spacing) or on the net
# alone (minimum area).
proc recheck_session {names file_name} {
  write_db $::build/bstep_recheck.odb
  set ::env(BSTEP_RECHECK_DB) $::build/bstep_recheck.odb
  set ::env(BSTEP_RECHECK_OUT) $file_name
  file delete $file_name
  set failed [catch {exec openroad -no_init -exit flow/bstep_route.tcl >& $::logs/bstep_recheck.log}]
  unset ::env(BSTEP_RECHECK_DB) ::env(BSTEP_RECHECK_OUT)
  file delete $::build/bstep_recheck.odb
  if {$failed || ![file isfile $file_name]} {
    error "the recheck failed, see $::logs/bstep_recheck.log"
  }
  set routed {}
  foreach name $names {
    dict set routed $name 1
  }
  set markers {}
  set file [open $file_name]
  set text [read $file]
  close $file
  foreach entry [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
    set sources [lmap {match name} [regexp -all -inline {net:(\S+)} $entry] {set name}]
    set hit 0
    set held 0
    foreach name $sources {
      if {[dict exists $routed $name]} {
        set hit 1
      } else {
        set held 1
      }
    }
    if {$hit && [regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)} $entry -> x1 y1 x2 y2 layer]} {
      lappend markers [list [string trim [lindex [split $entry \n] 0]] $sources $x1 $y1 $x2 $y2 $layer]
    }
  }
  return $markers
}

# ROUTING
# The changed nets are routed in a session of their own, in which every
# other net is held as special wiring and each landing is an M2 pin. A held
# net near a remaining violation is freed, keeps the vias on its pins the
# same way, and the session runs again, five attempts at most.
# The landings are taken before incremental global routing ends, since that
# removes the wiring of the nets whose pins changed.
set changed_landings $landings
set route_blocks {}
# The M2 pads of every landing that a blockage must leave free.
set m2 [$tech findLayer M2]
foreach box [$via12 getBoxes] {
  if {[$box getTechLayer] eq $m2} {
    set via_m2 [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
# M2's minimum area in square database units, and the landings that a
# recheck marked for it (net, instance, pin).
set m2_min_area [expr {[$m2 getArea] * $dbu * $dbu}]
set min_area_landings {}

proc landing_pads {landings} {
  lassign $::via_m2 vx1 vy1 vx2 vy2
  set pads {}
  foreach landing $landings {
    lassign $landing name instance pin kind x y extension
    if {$kind eq "via" && $extension ne {}} {
      lappend pads $extension
    } elseif {$kind eq "via"} {
      lappend pads [list [expr {$x + $vx1}] [expr {$y + $vy1}] [expr {$x + $vx2}] [expr {$y + $vy2}]]
    } else {
      foreach geometry [[[$::block findInst $instance] findITerm $pin] getGeometries] {
        lassign $geometry layer rect
        if {[$layer getName] eq "M2"} {
          lappend pads [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
      }
    }
  }
  return $pads
}
# LANDING EXTENSIONS
# The route session holds each landing's pad as a fixed pin and does not
# check it against other fixed shapes: another net's landing, or a held
# net's wire. In the A-step the wire that left a pad often covered its end;
# alone, the pad's corner can come within the corner spacing of M2 (20 nm
# both ways) of a shape on the next track (run 22: three markers of
# sign-off's routing check, none of which a blockage could mend). Such a pad
# is lengthened along its track until it runs beside that shape; the
# lengthened pad is the landing's pin in the route session, and M2 wire of
# the net from the via along the track after it. A lengthening that would
# come within 31 nm (the end-to-end spacing) of another net on its own
# track is not made, and the pad is listed.
proc fixed_shapes {box routed_names net_name pads} {
  lassign $box x1 y1 x2 y2
  set shapes {}
  set seen {}
  foreach key [bin_keys [list [expr {$x1 - 100}] [expr {$y1 - 100}] [expr {$x2 + 100}] [expr {$y2 + 100}]]] {
    if {![dict exists $::fixed_bins $key]} {
      continue
    }
    foreach entry [dict get $::fixed_bins $key] {
      lassign $entry name always
      if {$name eq $net_name || (!$always && [dict exists $routed_names $name]) || [dict exists $seen $entry]} {
        continue
      }
      dict set seen $entry 1
      lappend shapes $entry
    }
  }
  foreach pad $pads {
    if {$pad ne {} && [lindex $pad 0] ne $net_name} {
      lappend shapes $pad
    }
  }
  return $shapes
}

# The shapes of other nets whose corners lie within 20 nm of BOX on the next
# track (to its left or right), and those on its own track within 31 nm.
proc landing_conflicts {box shapes} {
  lassign $box x1 y1 x2 y2
  set left {}
  set right {}
  set close {}
  foreach shape $shapes {
    lassign $shape name always sx1 sy1 sx2 sy2
    set y_gap [expr {max($sy1 - $y2, $y1 - $sy2)}]
    if {$y_gap >= 20} {
      continue
    }
    if {$y_gap > 0} {
      if {$sx1 - $x2 >= 0 && $sx1 - $x2 < 20} {
        lappend right $shape
      }
      if {$x1 - $sx2 >= 0 && $x1 - $sx2 < 20} {
        lappend left $shape
      }
    } elseif {$sx1 - $x2 < 31 && $x1 - $sx2 < 31} {
      lappend close $shape
    }
  }
  return [list $left $right $close]
}

proc extend_landings {landings routed_nets} {
  set routed_names {}
  foreach net $routed_nets {
    dict set routed_names [$net getName] 1
  }
  lassign $::via_m2 vx1 vy1 vx2 vy2
  set pads {}
  foreach landing $landings {
    lassign $landing name instance pin kind x y
    if {$kind eq "via"} {
      lappend pads [list $name 1 [expr {$x + $vx1}] [expr {$y + $vy1}] [expr {$x + $vx2}] [expr {$y + $vy2}]]
    } else {
      lappend pads {}
    }
  }
  set result {}
  set lines {}
  set index 0
  foreach landing $landings {
    set pad [lindex $pads $index]
    if {$pad eq {}} {
      lappend result $landing
      incr index
      continue
    }
    set name [lindex $landing 0]
    set others [lreplace $pads $index $index]
    set box [lrange $pad 2 5]
    set shapes [fixed_shapes $box $routed_names $name $others]
    lassign [landing_conflicts $box $shapes] left right close
    set close_before [lsort -unique $close]
    set causes {}
    set mended 1
    for {set round 0} {[llength $left] + [llength $right]} {incr round} {
      if {$round == 6} {
        set mended 0
        break
      }
      lassign $box x1 y1 x2 y2
      foreach shape $right {
        lassign $shape other always sx1 sy1 sx2 sy2
        set x2 [expr {max($x2, $sx1 + max(1, min(20, ($sx2 - $sx1) / 2)))}]
        lappend causes $other
      }
      foreach shape $left {
        lassign $shape other always sx1 sy1 sx2 sy2
        set x1 [expr {min($x1, $sx2 - max(1, min(20, ($sx2 - $sx1) / 2)))}]
        lappend causes $other
      }
      set box [list $x1 $y1 $x2 $y2]
      set shapes [fixed_shapes $box $routed_names $name $others]
      lassign [landing_conflicts $box $shapes] left right close
      if {[lsort -unique $close] ne $close_before} {
        set mended 0
        break
      }
    }
    set causes [lsort -unique [lmap cause $causes {expr {$cause eq "" ? "a cell's obstruction" : $cause}}]]
    if {!$mended} {
      lappend lines "not lengthened: $landing (corner of [join $causes {, }])"
      set box [lrange $pad 2 5]
    } elseif {$box ne [lrange $pad 2 5]} {
      lappend lines "lengthened to $box: $landing (corner of [join $causes {, }])"
    }
    # MINIMUM AREA
    # A pad that a recheck of an earlier attempt marked for M2's minimum
    # area (the router came down onto the via from M3, so no M2 wire covers
    # the pad) is lengthened along its track to that area, to the right or
    # else to the left, where that brings no corner and no end of another
    # net closer than the pad already had them.
    set key [lrange $landing 0 2]
    if {[dict exists $::min_area_landings $key]} {
      lassign $box x1 y1 x2 y2
      set need [expr {int(ceil($::m2_min_area / double($y2 - $y1)))}]
      if {$x2 - $x1 < $need} {
        set grown {}
        foreach candidate [list [list $x1 $y1 [expr {$x1 + $need}] $y2] [list [expr {$x2 - $need}] $y1 $x2 $y2]] {
          set candidate_shapes [fixed_shapes $candidate $routed_names $name $others]
          lassign [landing_conflicts $candidate $candidate_shapes] c_left c_right c_close
          lassign [landing_conflicts $box $candidate_shapes] b_left b_right b_close
          if {[lsort -unique $c_left] eq [lsort -unique $b_left] && [lsort -unique $c_right] eq [lsort -unique $b_right] \
              && [lsort -unique $c_close] eq [lsort -unique $b_close]} {
            set grown $candidate
            break
          }
        }
        if {$grown ne {}} {
          lappend lines "lengthened for minimum area to $grown: $landing"
          set box $grown
        } else {
          lappend lines "not lengthened for minimum area: $landing"
        }
      }
    }
    if {$box ne [lrange $pad 2 5]} {
      lset pads $index [list $name 1 {*}$box]
      lappend result [list {*}[lrange $landing 0 5] $box]
    } else {
      lappend result $landing
    }
    if {[llength $close_before]} {
      lappend lines "on its track within 31 nm of another net, left to the recheck: $landing ([join [lsort -unique [lmap shape $close_before {lindex $shape 0}]] {, }])"
    }
    incr index
  }
  return [list $result $lines]
}

global_route -end_incremental
write_db $build/bstep_patched.odb
set routed_nets $changed_nets
set freed_nets {}
set start [clock seconds]
# The routed wiring replaces the nets' wiring, and each landing's VIA12 is
# added to the net of its pin.
proc copy_route {landings routed_nets} {
  set copied [copy_wiring $::build/bstep_route.wires]
  if {$copied != [llength $routed_nets]} {
    error "wiring of $copied nets copied, [llength $routed_nets] routed"
  }
  foreach landing $landings {
    lassign $landing name instance pin kind x y extension
    if {$kind ne "via"} {
      continue
    }
    set net [$::block findNet $name]
    set encoder [odb::dbWireEncoder]
    $encoder append [$net getWire]
    $encoder newPath $::m1 ROUTED
    $encoder addPoint $x $y
    $encoder addITerm [[$::block findInst $instance] findITerm $pin]
    set junction [$encoder addTechVia $::via12]
    # A lengthened pad is drawn as M2 wire from the via along the track,
    # not as a patch: the extraction does not join a patch to the wire that
    # the router brought to the lengthened part (run 22's A-step, two nets
    # without parasitics).
    if {$extension ne {}} {
      lassign $extension x1 y1 x2 y2
      set half [expr {($y2 - $y1) / 2}]
      if {$y1 + $half != $y || $x1 > $x - $half || $x2 < $x + $half} {
        error "landing $landing: its lengthened pad does not run along its track through the via"
      }
      if {$x2 - $half > $x} {
        $encoder addPoint [expr {$x2 - $half}] $y
      }
      if {$x1 + $half < $x} {
        $encoder newPath $junction ROUTED
        $encoder addPoint [expr {$x1 + $half}] $y
      }
    }
    $encoder end
  }
}

# An attempt that cannot be bettered (the last one, or one with no held net
# to free, no blockage to add and none to take away) keeps its wiring. What
# it leaves is written down and left to sign-off's routing check, which
# fails on it; the database is still written, so that the B-step's other
# checks run.
set attempts 6
set left {}
for {set attempt 1} {1} {incr attempt} {
  set file [open $build/bstep_route.nets w]
  puts $file [join [lmap net $routed_nets {$net getName}] \n]
  close $file
  set landings $changed_landings
  if {[llength $freed_nets]} {
    lappend landings {*}[lindex [land $freed_nets] 0]
  }
  lassign [extend_landings $landings $routed_nets] landings lines
  set file [open $reports/bstep_landings_extended_$attempt.txt w]
  puts $file "landings lengthened in attempt $attempt: [llength [lsearch -all -inline $lines {lengthened*}]], not: [llength [lsearch -all -inline $lines {not lengthened*}]]"
  puts $file [join $lines \n]
  close $file
  foreach line $lines {
    puts "route attempt $attempt: landing $line"
  }
  set landing_pads [landing_pads $landings]
  set file [open $build/bstep_route.landings w]
  puts $file [join $landings \n]
  close $file

  set ::env(BSTEP_ROUTE_DB) $build/bstep_patched.odb
  set ::env(BSTEP_ROUTE_NETS) $build/bstep_route.nets
  set ::env(BSTEP_ROUTE_LANDINGS) $build/bstep_route.landings
  set ::env(BSTEP_ROUTE_OUT) $build/bstep_route.wires
  set ::env(BSTEP_ROUTE_DRC) $reports/bstep_route_${attempt}_drc.rpt
  set ::env(BSTEP_ROUTE_ITERATIONS) 20
  set file [open $build/bstep_route.blocks w]
  puts $file [join $route_blocks \n]
  close $file
  set ::env(BSTEP_ROUTE_BLOCKS) $build/bstep_route.blocks
  file delete $build/bstep_route.wires
  if {[catch {exec openroad -no_init -exit flow/bstep_route.tcl >& $logs/bstep_route_$attempt.log}]} {
    error "the route of the changed nets failed, see $logs/bstep_route_$attempt.log"
  }
  set violations [lindex [regexp -inline -line {^violations (\d+)$} [exec cat $build/bstep_route.wires]] 1]
  puts "route attempt $attempt: [llength $routed_nets] nets, $violations violations"
  set names {}
  set boxes {}
  set blocked 0
  set unblocked 0
  set min_area_new 0
  if {$violations eq "0"} {
    copy_route $landings $routed_nets

    # The session saw the other nets only as special wiring, which it does
    # not hold to corner spacing, so the result is checked again with every
    # net regular.
    set markers [recheck_session [lmap net $routed_nets {$net getName}] $reports/bstep_recheck_$attempt.rpt]
    puts "route attempt $attempt: the recheck marks [llength $markers] spots on routed nets"
    if {![llength $markers]} {
      break
    }
    set violations [llength $markers]
    set drc_file $reports/bstep_recheck_$attempt.rpt
    set from_recheck 1
    # A marker of the recheck becomes a routing blockage of the next
    # attempt, 45 nm around it: on its own layer, or for a minimum area on
    # the layer above, so that the wire reaches its via along the track
    # instead of straight up from a landing. Each attempt keeps the earlier
    # blockages. A blockage that would cover a landing is left out, and
    # that marker frees its neighbours as a route violation does.
    foreach marker $markers {
      lassign $marker type sources x1 y1 x2 y2 layer
      # A minimum area on a via landing's own pad lengthens that pad in the
      # next attempt, unless an earlier attempt did so already.
      if {$type eq "Min Area" && $layer eq "M2"} {
        set marker_box [list [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
        set pad_key {}
        foreach landing $landings {
          lassign $landing name instance pin kind x y extension
          if {$kind ne "via" || $name ni $sources} {
            continue
          }
          lassign $via_m2 vx1 vy1 vx2 vy2
          set pad [expr {$extension ne {} ? $extension : [list [expr {$x + $vx1}] [expr {$y + $vy1}] [expr {$x + $vx2}] [expr {$y + $vy2}]]}]
          if {[overlaps $marker_box $pad]} {
            set pad_key [list $name $instance $pin]
            break
          }
        }
        if {$pad_key ne {} && ![dict exists $min_area_landings $pad_key]} {
          dict set min_area_landings $pad_key 1
          puts "route attempt $attempt: minimum area on the pad of $pad_key, lengthened in the next attempt"
          incr min_area_new
          continue
        }
      }
      if {$type eq "Min Area"} {
        set layer [[[$tech findLayer $layer] getUpperLayer] getUpperLayer]
        set layer [$layer getName]
      }
      set box [list [expr {round($x1 * $dbu) - 45}] [expr {round($y1 * $dbu) - 45}] \
        [expr {round($x2 * $dbu) + 45}] [expr {round($y2 * $dbu) + 45}]]
      set clear 1
      if {$layer eq "M2"} {
        foreach pad $landing_pads {
          if {[overlaps $box $pad]} {
            set clear 0
            break
          }
        }
      }
      if {$clear} {
        lappend route_blocks [list $layer {*}$box]
        incr blocked
      } else {
        lappend names {*}$sources
        lappend boxes [list $x1 $y1 $x2 $y2]
      }
    }
    puts "route attempt $attempt: $blocked blockages added, [llength $route_blocks] in all"
  } else {
    set report [exec cat $reports/bstep_route_${attempt}_drc.rpt]
    set names [lmap {match name} [regexp -all -inline {net:(\S+)} $report] {set name}]
    foreach {match x1 y1 x2 y2} [regexp -all -inline {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $report] {
      lappend boxes [list $x1 $y1 $x2 $y2]
    }
    set drc_file $reports/bstep_route_${attempt}_drc.rpt
    set from_recheck 0
    # A blockage of an earlier attempt within 0.5 um of a violation may
    # have pushed the wire into it, and is taken away.
    set kept {}
    foreach route_block $route_blocks {
      lassign $route_block layer bx1 by1 bx2 by2
      set near_violation 0
      foreach box $boxes {
        lassign $box x1 y1 x2 y2
        if {[overlaps [list [expr {$bx1 - 500}] [expr {$by1 - 500}] [expr {$bx2 + 500}] [expr {$by2 + 500}]] \
            [list [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]]} {
          set near_violation 1
        }
      }
      if {$near_violation} {
        incr unblocked
      } else {
        lappend kept $route_block
      }
    }
    set route_blocks $kept
    if {$unblocked} {
      puts "route attempt $attempt: $unblocked blockages taken away, [llength $route_blocks] left"
    }
  }
  if {$attempt == $attempts} {
    if {!$from_recheck} {
      copy_route $landings $routed_nets
    }
    set left [list $drc_file $violations]
    break
  }

  # Held nets that a marker names, and those with a pin within 0.3 um of
  # one
  set near {}
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    lappend near [list [expr {round($x1 * $dbu) - 300}] [expr {round($y1 * $dbu) - 300}] \
      [expr {round($x2 * $dbu) + 300}] [expr {round($y2 * $dbu) + 300}]]
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set inst_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach marker $near {
      if {[overlaps $inst_box $marker]} {
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] ne "NULL" && ([$iterm isInputSignal] || [$iterm isOutputSignal])} {
            lappend names [[$iterm getNet] getName]
          }
        }
        break
      }
    }
  }
  set freed {}
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    # A net of more than eight pins (a scan-enable or reset tree) stays
    # held: in a trial of run 22 the router reached two SE pins of a freed
    # scan-enable net from M1 through VIA12 of its own.
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}
        || $net in $routed_nets || $net in $freed || [llength [$net getITerms]] > 8} {
      continue
    }
    lappend freed $net
  }
  if {![llength $freed]} {
    if {($from_recheck && ($blocked || $min_area_new)) || (!$from_recheck && $unblocked)} {
      continue
    }
    if {!$from_recheck} {
      copy_route $landings $routed_nets
    }
    set left [list $drc_file $violations]
    break
  }
  puts "freed: [lmap net $freed {$net getName}]"
  lappend routed_nets {*}$freed
  lappend freed_nets {*}$freed
}
set file [open $reports/bstep_route_left.txt w]
if {[llength $left]} {
  lassign $left drc_file violations
  puts $file "violations left: $violations, listed in $drc_file"
  puts "WARNING: the route of the changed nets left $violations violations after $attempt attempts, see $drc_file"
} else {
  puts $file "violations left: 0"
}
close $file
puts "[llength $routed_nets] nets routed in [expr {[clock seconds] - $start}] s, [expr {$attempt - 1}] rounds of freed neighbours"

# The routed nets' VIA12 are now the A-step's and the new ones, and nothing else.
set after {}
foreach net $routed_nets {
  foreach shape [shape_list [$net getWire]] {
    if {[llength $shape] == 3 && [lindex $shape 0] eq "VIA12"} {
      lappend after [lrange $shape 1 2]
    }
  }
}
set expected {}
foreach landing $landings {
  if {[lindex $landing 3] eq "via"} {
    lappend expected [lrange $landing 4 5]
  }
}
set expected [lsort -unique $expected]
if {[lsort -unique $after] ne $expected} {
  set extra [lmap via [lsort -unique $after] {if {$via in $expected} continue; set via}]
  set missing [lmap via $expected {if {$via in $after} continue; set via}]
  error "the changed nets' VIA12 differ from their landings: not landings $extra, landings without a via $missing"
}
global_connect

set file [open $reports/bstep_nets.txt w]
puts $file [join [lmap net $routed_nets {$net getName}] \n]
close $file
puts "changed nets: [llength $changed_nets], VIA12 kept $pool_size, new [llength $bare]"
file delete $build/bstep_patched.odb
write_db $build/10_eco.odb
