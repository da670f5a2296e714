# CLOCK TRIM
# The clock stage balances the branches on its global route, which read the
# routed and extracted tree of run 13 wrongly by branch: the north strip and
# the estimator's channel, fed along the trunk, came out 37 and 40 ps ahead
# of the mean at SS, and slice 0 with its channel 26 to 28 ps behind it,
# where the global route had them within 16 ps. The routed top is therefore
# trimmed on its extracted wires before its ECO: cells of each delay chain
# change from SLVT to LVT or RVT, which leaves footprint, pins and wires as
# they are, and delays the branch. A branch can only be made later, so each
# one is brought up towards the latest branch at each corner, by the mix of
# LVT and RVT cells whose added delay comes nearest, at the worse of SS and
# FF, to what the branch lacks.
#
# The session must hold both corners' Liberty and the routed database with
# its extracted wires, and no SDC yet: a clock is made here for the
# measurement and deleted again, so that the SDC read afterwards refers the
# ports to the trimmed tree.

proc trim_arrival {pin corner} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times clk $corner]} {
    error "clock trim: no clock arrival at [get_full_name $pin] at $corner"
  }
  return [expr {[dict get $times clk $corner] * 1e12}]
}

# The branch of a register: the tap its clock comes through, found by
# walking up the drivers of its clock net.
proc trim_branch_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 12 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    if {[regexp {^clkbuf_tap_(.+)$} [$inst getName] -> region]} {
      return $region
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return {}
    }
    set net [$input getNet]
  }
  return {}
}

# Arrivals of every branch at both corners: each region's mean register
# arrival, and each partition pin's arrival plus the partition's own mean
# register latency; and the mean over all the top's registers.
proc trim_measure {insertion} {
  sta::worst_slack_cmd max
  set block [ord::get_db_block]
  set sums [dict create]
  set counts [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set branch [trim_branch_of $iterm]
    foreach corner {ss ff} {
      set arrival [trim_arrival $pin $corner]
      foreach key [list $branch all] {
        if {$key eq {}} {
          continue
        }
        dict set sums $corner $key [expr {([dict exists $sums $corner $key] ? [dict get $sums $corner $key] : 0.0) + $arrival}]
      }
    }
    if {$branch ne {}} {
      dict incr counts $branch
    }
    dict incr counts all
  }
  set arrivals [dict create]
  foreach corner {ss ff} {
    dict for {key sum} [dict get $sums $corner] {
      dict set arrivals $corner $key [expr {$sum / [dict get $counts $key]}]
    }
    foreach inst [partition_insts] {
      set name [$inst getName]
      set partition [[$inst getMaster] getName]
      dict set arrivals $corner $name [expr {[trim_arrival [get_pins $name/clk] $corner] \
        + [dict get $insertion $partition $corner]}]
    }
  }
  return $arrivals
}

proc trim_clock_chains {report_file} {
  # The SDC's own helper gives each pin's arrival per corner, midway
  # between the early and the late path.
  if {![namespace exists ::clock_arrival]} {
    source /opt/signoff/sdc.tcl
  }
  set db [ord::get_db]
  set block [ord::get_db_block]
  set flavors [dict create]
  foreach flavor {SL L R} {
    set master [$db findMaster BUFx6f_ASAP7_75t_$flavor]
    if {$master eq "NULL"} {
      error "clock trim: no BUFx6f_ASAP7_75t_$flavor"
    }
    dict set flavors $flavor $master
  }

  # Each partition's mean register latency at each corner, as its views
  # were written.
  set insertion [dict create]
  foreach partition $::partitions {
    foreach corner {ss ff} {
      set report build/$partition/views/reports/${partition}_$corner.txt
      if {![file exists $report] || [catch {exec grep mean_clock_arrival $report} line]} {
        error "clock trim: no mean clock arrival in $report"
      }
      dict set insertion $partition $corner [lindex $line 1]
    }
  }

  # Chains by branch, each cell by its index.
  set chains [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^clkdelay_(.+)_([0-9]+)$} [$inst getName] -> branch index]} {
      dict set chains $branch $index $inst
    }
  }
  if {![dict size $chains]} {
    error "clock trim: no delay chain cells"
  }

  create_clock -name clk -period 888.9 [get_ports clk]
  set_propagated_clock [get_clocks clk]
  set before [trim_measure $insertion]
  foreach branch [dict keys $chains] {
    foreach corner {ss ff} {
      if {![dict exists $before $corner $branch]} {
        error "clock trim: branch $branch has no registers or pin"
      }
    }
  }

  # Added delay of an LVT and an RVT cell over an SLVT one, at a chain cell's
  # load (BUFx6f, Liberty at 2.88 fF and 10 ps): SS 2.9 and 7.6 ps, FF 1.2
  # and 3.2 ps. A second pass scales them by what the first one gave.
  set step [dict create ss {L 2.9 R 7.6} ff {L 1.2 R 3.2}]
  set arrivals $before
  set swaps [dict create]
  dict for {branch cells} $chains {
    dict set swaps $branch {0 0}
  }
  for {set pass 1} {$pass <= 2} {incr pass} {
    # What each branch would be with every chain cell SLVT.
    set base [dict create]
    foreach corner {ss ff} {
      dict for {branch cells} $chains {
        lassign [dict get $swaps $branch] lvt rvt
        dict set base $corner $branch [expr {[dict get $arrivals $corner $branch] \
          - $lvt * [dict get $step $corner L] - $rvt * [dict get $step $corner R]}]
      }
    }
    # The target at each corner: the latest branch, unless some branch
    # cannot reach it with all its cells RVT (the estimator's chain has one
    # cell). Then the target lies midway between the latest branch and the
    # earliest reach, so that the worst early and the worst late branch
    # miss it by the same.
    set target [dict create]
    foreach corner {ss ff} {
      set latest [tcl::mathfunc::max {*}[dict values [dict get $base $corner]]]
      set reach {}
      dict for {branch cells} $chains {
        lappend reach [expr {[dict get $base $corner $branch] + [dict size $cells] * [dict get $step $corner R]}]
      }
      set reach [tcl::mathfunc::min {*}$reach]
      dict set target $corner [expr {$reach >= $latest ? $latest : ($latest + $reach) / 2.0}]
    }
    dict for {branch cells} $chains {
      set size [dict size $cells]
      set best {}
      for {set rvt 0} {$rvt <= $size} {incr rvt} {
        for {set lvt 0} {$lvt + $rvt <= $size} {incr lvt} {
          set cost 0.0
          foreach corner {ss ff} {
            set need [expr {[dict get $target $corner] - [dict get $base $corner $branch]}]
            set added [expr {$lvt * [dict get $step $corner L] + $rvt * [dict get $step $corner R]}]
            set cost [expr {max($cost, abs($need - $added))}]
          }
          if {$best eq {} || $cost < [lindex $best 0] - 0.01} {
            set best [list $cost $lvt $rvt]
          }
        }
      }
      dict set swaps $branch [lrange $best 1 2]
    }

    # Swap: the first cells of the chain to RVT, the next to LVT, the rest
    # SLVT.
    set previous $arrivals
    set previous_swaps [dict create]
    dict for {branch cells} $chains {
      lassign [dict get $swaps $branch] lvt rvt
      set position 0
      foreach index [lsort -integer [dict keys $cells]] {
        set flavor [expr {$position < $rvt ? "R" : ($position < $rvt + $lvt ? "L" : "SL")}]
        set inst [dict get $cells $index]
        if {[$inst getMaster] ne [dict get $flavors $flavor]} {
          $inst swapMaster [dict get $flavors $flavor]
        }
        incr position
      }
    }
    set arrivals [trim_measure $insertion]

    # The steps are rescaled by how far the branches that changed moved.
    if {$pass == 1} {
      foreach corner {ss ff} {
        set expected 0.0
        set moved 0.0
        dict for {branch cells} $chains {
          lassign [dict get $swaps $branch] lvt rvt
          set expected [expr {$expected + $lvt * [dict get $step $corner L] + $rvt * [dict get $step $corner R]}]
          set moved [expr {$moved + [dict get $arrivals $corner $branch] - [dict get $before $corner $branch]}]
        }
        if {$expected > 0} {
          set scale [expr {max(0.5, min(2.0, $moved / $expected))}]
          dict set step $corner L [expr {[dict get $step $corner L] * $scale}]
          dict set step $corner R [expr {[dict get $step $corner R] * $scale}]
        }
      }
    }
  }
  delete_clock [get_clocks clk]

  # REPORT
  set file [open $report_file w]
  puts $file [format "%-22s %6s %5s %5s %9s %9s %9s %9s" branch cells lvt rvt \
    "ss before" "ss after" "ff before" "ff after"]
  dict for {branch cells} $chains {
    lassign [dict get $swaps $branch] lvt rvt
    set line [format "%-22s %6d %5d %5d" $branch [dict size $cells] $lvt $rvt]
    foreach corner {ss ff} {
      foreach figures [list $before $arrivals] {
        append line [format " %+9.1f" [expr {[dict get $figures $corner $branch] - [dict get $figures $corner all]}]]
      }
    }
    puts $file $line
  }
  foreach corner {ss ff} {
    puts $file [format "register mean %s: %.1f ps before, %.1f ps after" $corner \
      [dict get $before $corner all] [dict get $arrivals $corner all]]
  }
  puts $file [format "steps: ss L %.2f R %.2f, ff L %.2f R %.2f ps" \
    [dict get $step ss L] [dict get $step ss R] [dict get $step ff L] [dict get $step ff R]]
  close $file
  puts [exec cat $report_file]
  set changed 0
  dict for {branch counts} $swaps {
    if {$counts ne {0 0}} {
      set changed 1
    }
  }
  return $changed
}
