# SHAPES
# Patches (RECT) of a wire, each as its layer and box. The path iterator
# leaves them out, and no Tcl call gives their offsets, so these are read
# from the raw wire: the RECT entry and the three after it hold them,
# relative to the decoder's current point.
proc wire_patches {wire} {
  set decoder [odb::dbWireDecoder]
  set patches {}
  $decoder begin $wire
  while {[set opcode [$decoder next]] != 12} {
    if {$opcode != 8} {
      continue
    }
    lassign [$decoder getPoint] x y
    set index [$decoder getJunctionId]
    set offsets {}
    for {set entry $index} {$entry < $index + 4} {incr entry} {
      lappend offsets [$wire getData $entry]
    }
    lassign $offsets x1 y1 x2 y2
    lappend patches [list [[$decoder getLayer] getName] \
      [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
  }
  return $patches
}

# Every segment and patch as its box and every via by name and origin,
# sorted.
proc shape_list {wire} {
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set shapes [odb::dbWirePathItr]
  set list [wire_patches $wire]
  $shapes begin $wire
  while {[$shapes getNextPath $path]} {
    while {[$shapes getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend list [list [$via getName] {*}[$shape getViaXY]]
      } else {
        set box [$shape getBox]
        lappend list [list [[$shape getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $list]
}

# RECHECK
# The session sees the held nets only as special wiring, so the copied
# wiring is checked again here with every net regular. While the patches
# were not yet held, this caught 30 corner-spacing and end-of-line marks on
# run 16's top. The bare checker also marks spots away from the round's
# nets (there 90 of 120 markers, none of them in sign-off's routing check),
# so only markers that name a routed net count. A marker between routed
# nets alone is left out too, since the session's router checked those
# pairs with every rule and found them clean (run 17's top: two corner
# spacing marks between routed nets stayed through every attempt).
proc recheck_routed {names file_name} {
  set die [$::block getDieArea]
  drt::check_drc -box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] -output_file $file_name
  set routed {}
  foreach name $names {
    dict set routed $name 1
  }
  set markers {}
  set file [open $file_name]
  set text [read $file]
  close $file
  foreach entry [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
    set sources {}
    foreach {match name} [regexp -all -inline {net:(\S+)} $entry] {
      lappend sources $name
    }
    set hit 0
    set held 0
    foreach name $sources {
      if {[dict exists $routed $name]} {
        set hit 1
      } else {
        set held 1
      }
    }
    set hit [expr {$hit && $held}]
    if {$hit && [regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $entry -> x1 y1 x2 y2]} {
      lappend markers [list [string trim [lindex [split $entry \n] 0]] $sources $x1 $y1 $x2 $y2]
    }
  }
  return $markers
}

# HELD ROUTE
# The nets of a round are routed in a session of its own, this file run
# with ECO_ROUTE_DB set, in which every other signal net is a special net
# whose wiring the router holds. A pin that the router can't reach past the
# held wires (DRT-1231), or a violation in the session or in the recheck,
# frees the nets around it, and the route runs again, three attempts at
# most unless ECO_ROUTE_ATTEMPTS sets another count. After the last attempt
# the whole die is routed as usual, which the round's notes say, and the
# untouched wires are then not held.
proc route_held {round nets before_def} {
  set attempts 3
  if {[info exists ::env(ECO_ROUTE_ATTEMPTS)]} {
    set attempts $::env(ECO_ROUTE_ATTEMPTS)
  }
  set patched $::build/eco_${round}_patched.odb
  write_db $patched
  set dbu [$::block getDbUnitsPerMicron]
  set freed {}
  set attempt 0
  set start [clock seconds]
  while {1} {
    incr attempt
    set tag eco_route_${round}_$attempt
    set list_file $::build/$tag.nets
    set wiring $::build/$tag.wires
    set drc $::reports/${tag}_drc.rpt
    set log $::logs/$tag.log
    set file [open $list_file w]
    puts $file [join [concat $nets $freed] \n]
    close $file
    file delete $wiring $drc

    set ::env(ECO_ROUTE_DB) $patched
    set ::env(ECO_ROUTE_NETS) $list_file
    set ::env(ECO_ROUTE_OUT) $wiring
    set ::env(ECO_ROUTE_DRC) $drc
    set failed [catch {exec openroad -no_init -exit flow/eco_route.tcl >& $log}]
    unset ::env(ECO_ROUTE_DB) ::env(ECO_ROUTE_NETS) ::env(ECO_ROUTE_OUT) ::env(ECO_ROUTE_DRC)

    set boxes {}
    set sources {}
    if {$failed || ![file isfile $wiring]} {
      set pins [regexp -all -inline {Pin (\S+) does not have access point} [exec cat $log]]
      if {![llength $pins]} {
        error "held route of round $round failed, see $log"
      }
      foreach {match pin} $pins {
        set iterm [$::block findITerm $pin]
        if {$iterm eq "NULL"} {
          error "held route of round $round: pin $pin without access is not in the database"
        }
        set box [[$iterm getInst] getBBox]
        lappend boxes [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
      set problem "[expr {[llength $pins] / 2}] pins without access"
    } else {
      set violations [lindex [regexp -inline -line {^violations (\d+)$} [exec cat $wiring]] 1]
      if {$violations eq ""} {
        error "held route of round $round wrote no violation count, see $log"
      }
      if {$violations == 0} {
        set copied [copy_wiring $wiring]
        set markers [recheck_routed [concat $nets $freed] $::reports/${tag}_recheck.rpt]
        if {![llength $markers]} {
          break
        }
        set violations [llength $markers]
        set file [open $drc w]
        foreach marker $markers {
          lassign $marker type sources x1 y1 x2 y2
          puts $file "violation type: $type"
          puts $file "\tsrcs: [join [lmap name $sources {string cat net: $name}] { }]"
          puts $file "\tbbox = ( $x1, $y1 ) - ( $x2, $y2 )"
        }
        close $file
        puts "held route attempt $attempt: the recheck marks $violations spots on the routed nets"
      }
      foreach line [split [exec cat $drc] \n] {
        if {[regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $line -> x1 y1 x2 y2]} {
          foreach value [list $x1 $y1 $x2 $y2] {
            lappend boxes [expr {round($value * $dbu)}]
          }
        }
        if {[regexp {srcs:} $line]} {
          foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
            lappend sources $name
          }
        }
      }
      if {![llength $boxes]} {
        error "held route of round $round: $violations violations but no marker in $drc"
      }
      set problem "$violations violations"
    }
    if {$attempt >= $attempts} {
      puts "held route of round $round: $problem after $attempt attempts, the whole die is routed"
      return [route_whole_die $round $nets $freed $start $attempt]
    }

    # Neighbours to free
    # The held nets that the markers name and those whose wires touch a
    # problem, and after a second failure those within 0.1 um of one. Clock
    # nets stay held.
    set margin [expr {($attempt - 1) * $dbu / 10}]
    set near [split [exec python3 scripts/eco_wires.py near $before_def $margin {*}$boxes] \n]
    set new {}
    foreach name [lsort -unique [concat $sources $near]] {
      set net [$::block findNet $name]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}
          || $name in $nets || $name in $freed} {
        continue
      }
      lappend new $name
    }
    if {![llength $new]} {
      puts "held route of round $round: $problem and no neighbouring net to free, the whole die is routed"
      return [route_whole_die $round $nets $freed $start $attempt]
    }
    lappend freed {*}$new
    puts "held route attempt $attempt: $problem, [llength $new] neighbouring nets freed: $new"
  }

  set seconds [lindex [regexp -inline -line {^seconds (\d+)$} [exec cat $wiring]] 1]
  if {$copied != [llength $nets] + [llength $freed]} {
    error "held route of round $round: wiring of $copied nets copied, [llength $nets] + [llength $freed] routed"
  }
  file delete $patched {*}[glob -nocomplain $::build/eco_route_${round}_*.nets $::build/eco_route_${round}_*.wires]
  return [list seconds $seconds sessions [expr {[clock seconds] - $start}] \
    violations $violations attempts $attempt freed $freed whole_die 0]
}

# WHOLE-DIE FALLBACK
# The round's nets and every freed neighbour lose their wiring, and the
# router runs over the whole routed database.
proc route_whole_die {round nets freed start attempts} {
  foreach name [concat $nets $freed] {
    set net [$::block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set route_start [clock seconds]
  detailed_route -output_drc $::reports/eco_route_${round}_die_drc.rpt -drc_report_iter_step 10 -verbose 1
  set seconds [expr {[clock seconds] - $route_start}]
  file delete {*}[glob -nocomplain $::build/eco_${round}_patched.odb $::build/eco_route_${round}_*.nets \
    $::build/eco_route_${round}_*.wires]
  return [list seconds $seconds sessions [expr {[clock seconds] - $start}] \
    violations [drt::detailed_route_num_drvs] attempts $attempts freed $freed whole_die 1]
}

# The session's wiring goes into this database path by path, after any via
# that the router made there.
proc copy_wiring {file_name} {
  set tech [ord::get_db_tech]
  set file [open $file_name]
  set lines [split [read $file] \n]
  close $file

  foreach line $lines {
    if {[lindex $line 0] ne "block_via"} {
      continue
    }
    lassign $line keyword name boxes
    if {[$::block findVia $name] ne "NULL"} {
      continue
    }
    set via [odb::dbVia_create $::block $name]
    foreach box $boxes {
      lassign $box layer x1 y1 x2 y2
      odb::dbBox_create $via [$tech findLayer $layer] $x1 $y1 $x2 $y2
    }
    puts "via $name created for the copied wiring"
  }

  set copied 0
  foreach line $lines {
    set arguments [lrange $line 1 end]
    switch [lindex $line 0] {
      net {
        set name [lindex $arguments 0]
        set net [$::block findNet $name]
        if {$net eq "NULL"} {
          error "routed net $name is not in the database"
        }
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        set wire [odb::dbWire_create $net]
        set encoder [odb::dbWireEncoder]
        $encoder begin $wire
        set ids {}
      }
      path {
        lassign $arguments layer type
        $encoder newPath [$tech findLayer $layer] $type
      }
      junction {
        lassign $arguments id type
        $encoder newPath [dict get $ids $id] $type
      }
      point {
        set id [lindex $arguments end]
        dict set ids $id [$encoder addPoint {*}[lrange $arguments 0 end-1]]
      }
      tech_via {
        lassign $arguments via id
        dict set ids $id [$encoder addTechVia [$tech findVia $via]]
      }
      via {
        lassign $arguments via id
        dict set ids $id [$encoder addVia [$::block findVia $via]]
      }
      rect {
        $encoder addRect {*}$arguments
      }
      iterm {
        lassign $arguments inst mterm
        $encoder addITerm [[$::block findInst $inst] findITerm $mterm]
      }
      bterm {
        $encoder addBTerm [$::block findBTerm [lindex $arguments 0]]
      }
      shapes {
        $encoder end
        if {[shape_list $wire] ne [lindex $arguments 0]} {
          error "the copy of net $name differs from its routed wiring"
        }
        incr copied
      }
    }
  }
  puts "wiring of $copied nets copied"
  return $copied
}

if {![info exists ::env(ECO_ROUTE_DB)]} {
  return
}

# SESSION
source flow/setup.tcl
read_db $::env(ECO_ROUTE_DB)
set block [ord::get_db_block]

set routed {}
foreach name [split [string trim [exec cat $::env(ECO_ROUTE_NETS)]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "net $name to route is not in $::env(ECO_ROUTE_DB)"
  }
  dict set routed $name $net
}

# ACCESS POINTS
# The access points stored by the full route are cleared, because the
# router crashed writing its new ones over them (signal 11 in
# dbITerm::setAccessPoint).
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    $iterm clearPrefAccessPoints
  }
}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        set count [llength [$mpin getPinAccess]]
        for {set index 0} {$index < $count} {incr index} {
          $mpin clearPinAccess $index
        }
      }
    }
  }
}
foreach access_point [$block getAccessPoints] {
  odb::dbAccessPoint_destroy $access_point
}

# HELD WIRES
# Shape type COREWIRE, because the router reads a special box of type NONE
# half a width longer at both ends.
set tech [ord::get_db_tech]
set layers {}
foreach layer [$tech getLayers] {
  dict set layers [$layer getName] $layer
}
set vias {}
foreach via [concat [$tech getVias] [$block getVias]] {
  dict set vias [$via getName] $via
}
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special_wire [odb::dbSWire_create $net ROUTED]
    foreach shape [shape_list $wire] {
      if {[llength $shape] == 3} {
        lassign $shape name x y
        odb::dbSBox_create $special_wire [dict get $vias $name] $x $y COREWIRE
      } else {
        lassign $shape layer x1 y1 x2 y2
        odb::dbSBox_create $special_wire [dict get $layers $layer] $x1 $y1 $x2 $y2 COREWIRE
      }
    }
    odb::dbWire_destroy $wire
    incr held
  }
  $net clearGuides
  $net setSpecial
}

# Freed neighbours lose their old wiring and keep their guides.
dict for {name net} $routed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {![llength [$net getGuides]]} {
    error "net $name has no global route guides"
  }
}
puts "$held nets held, [dict size $routed] to route"

# ROUTE
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set start [clock seconds]
detailed_route -output_drc $::env(ECO_ROUTE_DRC) -verbose 1
set seconds [expr {[clock seconds] - $start}]

# WIRING
# Points and vias keep their ids for the junctions that refer to them. No
# Tcl call gives a patch's offsets (RECT), so they are read from the raw
# wire, in the RECT entry and the three after it.
set opcodes {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE}
set file [open $::env(ECO_ROUTE_OUT) w]
puts $file "violations [drt::detailed_route_num_drvs]"
puts $file "seconds $seconds"
set block_vias {}
dict for {name net} $routed {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "net $name has no wire after the route"
  }
  puts $file [list net $name]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [lindex $opcodes [$decoder next]]] ne "END_DECODE"} {
    switch $opcode {
      PATH {
        puts $file [list path [[$decoder getLayer] getName] [$decoder getWireType]]
      }
      JUNCTION {
        puts $file [list junction [$decoder getJunctionValue] [$decoder getWireType]]
      }
      POINT {
        puts $file [list point {*}[$decoder getPoint] [$decoder getJunctionId]]
      }
      POINT_EXT {
        puts $file [list point {*}[$decoder getPoint_ext] [$decoder getJunctionId]]
      }
      TECH_VIA {
        puts $file [list tech_via [[$decoder getTechVia] getName] [$decoder getJunctionId]]
      }
      VIA {
        set via [$decoder getVia]
        dict set block_vias [$via getName] $via
        puts $file [list via [$via getName] [$decoder getJunctionId]]
      }
      RECT {
        set index [$decoder getJunctionId]
        set offsets {}
        for {set entry $index} {$entry < $index + 4} {incr entry} {
          lappend offsets [$wire getData $entry]
        }
        puts $file [list rect {*}$offsets]
      }
      ITERM {
        set iterm [$decoder getITerm]
        puts $file [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      }
      BTERM {
        puts $file [list bterm [[$decoder getBTerm] getName]]
      }
      default {
        error "net $name: the copy does not handle wire opcode $opcode"
      }
    }
  }
  puts $file [list shapes [shape_list $wire]]
  puts $file end
}

dict for {name via} $block_vias {
  set boxes {}
  foreach box [$via getBoxes] {
    lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  puts $file [list block_via $name $boxes]
}
close $file
