# RAIL CHECK
# Every M1 rail of the top must meet an M5 strap of its own net at least
# every 12 um along its length, and within 6 um of each end. A rail that
# only the strips feed drops along the whole channel. The check reads the
# special wires of VDD and VSS and fails with the first rails it finds.
proc check_rail_straps {{limit 12.0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit_dbu [expr {round($limit * $dbu)}]
  set failures {}
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "rail check: no net $name"
    }
    set rails {}
    set straps {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        switch [[$box getTechLayer] getName] {
          M1 { lappend rails [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
          M5 { lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
        }
      }
    }
    if {![llength $rails] || ![llength $straps]} {
      error "rail check: $name has [llength $rails] M1 rails and [llength $straps] M5 straps"
    }
    set bad 0
    foreach rail $rails {
      lassign $rail x1 y1 x2 y2
      set crossings {}
      foreach strap $straps {
        lassign $strap sx1 sy1 sx2 sy2
        if {$sy1 <= $y1 && $sy2 >= $y2 && $sx1 >= $x1 && $sx2 <= $x2} {
          lappend crossings [expr {($sx1 + $sx2) / 2}]
        }
      }
      set crossings [lsort -integer $crossings]
      if {![llength $crossings]} {
        set gap [expr {$x2 - $x1}]
      } else {
        # An end counts twice, since it is fed from one side only.
        set gap [expr {2 * max([lindex $crossings 0] - $x1, $x2 - [lindex $crossings end])}]
        for {set index 1} {$index < [llength $crossings]} {incr index} {
          set gap [expr {max($gap, [lindex $crossings $index] - [lindex $crossings $index-1])}]
        }
      }
      if {$gap > $limit_dbu} {
        incr bad
        if {$bad <= 5} {
          lappend failures [format "%s rail at y %.3f um, x %.2f to %.2f um: %d straps, %.1f um without one" \
            $name [expr {$y1 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$x2 / double($dbu)}] \
            [llength $crossings] [expr {$gap / double($dbu)}]]
        }
      }
    }
    puts [format "rail check %s: %d rails, %d with more than %.0f um without a strap" $name [llength $rails] $bad $limit]
  }
  if {[llength $failures]} {
    error "rail check failed:\n[join $failures \n]"
  }
}
