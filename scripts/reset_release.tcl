# Whether a handshake output of the top can open before the logic behind it
# leaves reset, at one corner, on the top's final database with sign-off's
# parasitics. CORNER is SS, TT or FF.
#
# rst_n may arrive anywhere in a window after the mean clock arrival:
# RESET_EARLIEST (0 ps unless given) to RESET_LATEST (the SDC's
# reset_outside unless given). The script
# - lists every flop that rst_n clears, each a first stage (its D tied) or a
#   later stage of the chain that a first stage starts;
# - times each first stage with rst_n in that window, in place of the SDC's
#   own rst_n exceptions: the recovery slack at the latest arrival and the
#   removal slack at the earliest. A first stage that meets both takes the
#   release at one edge for every arrival in the window. First stages take
#   it at the same edge when there is one, or when all meet both;
# - sets each chain's last stage to its reset state and finds, by the
#   timer's constant propagation, whether cfg_in_ready and cfg_out_valid are
#   then held low. A flop with no clear whose D comes through repeaters from
#   a last stage follows that chain one edge later, so it also counts for
#   the release: the script sets it to what it holds one edge after the
#   chain's reset state.
# It passes when each handshake output is held low by every chain, or when
# the first stages take the release at the same edge and each output is
# held low by one chain. Anything it cannot find or read is an error.
set corner $::env(CORNER)
set build [expr {[info exists ::env(BUILD_ROOT)] ? $::env(BUILD_ROOT) : "build"}]
set sdc_file [expr {[info exists ::env(RESET_SDC)] ? $::env(RESET_SDC) : "sdc/pjc_top.func.sdc"}]
set earliest [expr {[info exists ::env(RESET_EARLIEST)] ? $::env(RESET_EARLIEST) : 0}]
set lower [string tolower $corner]
set outputs {cfg_in_ready cfg_out_valid}

proc fail {message} {
  puts "RESET RELEASE FAIL: $message"
  exit 1
}

# LIBRARIES AND LAYOUT
set libs [lsort [glob -nocomplain $build/lib/asap7sc7p5t_*_${corner}_*.lib]]
if {![llength $libs]} {
  fail "no $corner cell libraries in $build/lib"
}
foreach lib $libs {
  read_liberty $lib
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $::env(PLATFORM_DIR)/lib/NLDM/$macro.lib
}
foreach partition {pjc_slice pjc_estimator} {
  read_liberty $build/$partition/views/$partition.$lower.lib
}
foreach file [list $build/pjc_top/11_final.odb $build/signoff/pjc_top/parasitics/$corner.spef $sdc_file] {
  if {![file exists $file]} {
    fail "$file is missing"
  }
}
read_db $build/pjc_top/11_final.odb
read_spef $build/signoff/pjc_top/parasitics/$corner.spef
set block [ord::get_db_block]

# CONSTRAINTS
# The SDC's bound on every path from rst_n and its hold false path give way
# to an input delay of the window's ends, so that the first stages get
# recovery and removal checks against the clock.
set file [open $sdc_file]
set sdc [read $file]
close $file
set removed 0
foreach pattern {
  {^set_max_delay [^\n]*-from \[get_ports rst_n\]\n}
  {^set_false_path -hold -from \[get_ports rst_n\]\n}
} {
  set count [regsub -all -line $pattern $sdc {} sdc]
  if {$count != 1} {
    fail "$sdc_file: [regexp -all -line $pattern $sdc] lines match '$pattern' in place of one"
  }
  incr removed $count
}
if {![regexp -line {^set reset_outside (\S+)$} $sdc -> sdc_latest]} {
  fail "$sdc_file sets no reset_outside"
}
set latest [expr {[info exists ::env(RESET_LATEST)] ? $::env(RESET_LATEST) : $sdc_latest}]
append sdc "\nset_input_delay {*}\$outside -min $earliest \[get_ports rst_n\]\n"
append sdc "set_input_delay {*}\$outside -max $latest \[get_ports rst_n\]\n"
set window_sdc [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] reset_release_[pid].sdc]
set file [open $window_sdc w]
puts -nonewline $file $sdc
close $file
set ::clock_tree_built 1
read_sdc $window_sdc
file delete $window_sdc
set_propagated_clock [all_clocks]
puts [format "%s window: rst_n from %s to %s ps after the mean clock arrival" $corner $earliest $latest]

# CLEARED FLOPS
# The sinks of rst_n through buffers and inverters.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}
proc is_repeater {master} {
  return [regexp {^(BUF|INV|HB)} $master]
}
set port_net [[$block findBTerm rst_n] getNet]
if {$port_net eq "NULL"} {
  fail "rst_n drives no net"
}
set cleared {}
set reset_pin [dict create]
set pending [list $port_net]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[is_repeater $master]} {
      set out [$inst findITerm Y]
      if {$out eq "NULL" || [$out getNet] eq "NULL"} {
        fail "repeater [$inst getName] on rst_n drives nothing"
      }
      lappend pending [$out getNet]
    } elseif {$pin in {RESETN SETN}} {
      lappend cleared [$inst getName]
      dict set reset_pin [$inst getName] $pin
    } else {
      fail "rst_n reaches pin $pin of [$inst getName] ($master), which is no flop's clear or set"
    }
  }
}
if {![llength $cleared]} {
  fail "rst_n clears no flop"
}

# The flop behind a D input through repeaters, or "tie" for a tie cell.
proc source_of {inst_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    if {$net eq "NULL"} {
      return {}
    }
    set driver [driver_of $net]
    if {$driver eq {}} {
      return {}
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[string match TIE* $master]} {
      return tie
    }
    if {![is_repeater $master]} {
      return [$source getName]
    }
    set net [[$source findITerm A] getNet]
  }
  return {}
}
set first {}
set feeds [dict create]
foreach name $cleared {
  set source [source_of $name]
  if {$source eq "tie"} {
    lappend first $name
  } elseif {$source in $cleared} {
    dict set feeds $source $name
  } else {
    fail "$name is cleared by rst_n, and its D comes from '$source', neither a tie nor a cleared flop"
  }
}
if {![llength $first]} {
  fail "no flop that rst_n clears has a tied D"
}
set chains [dict create]
foreach head $first {
  set chain [list $head]
  while {[dict exists $feeds [lindex $chain end]]} {
    lappend chain [dict get $feeds [lindex $chain end]]
  }
  dict set chains $head $chain
}
set counted 0
dict for {head chain} $chains {
  incr counted [llength $chain]
  puts "$corner chain: [join $chain { -> }]"
}
if {$counted != [llength $cleared]} {
  fail "[llength $cleared] flops are cleared by rst_n, [expr {$counted}] lie on chains from a tied D"
}

# RELEASE EDGE OF EACH FIRST STAGE
proc check_slack {pin delay} {
  set paths [find_timing_paths -to $pin -path_delay $delay]
  if {![llength $paths]} {
    fail "no $delay path from rst_n to [get_full_name $pin]"
  }
  return [get_property [lindex $paths 0] slack]
}
set all_met 1
foreach head $first {
  set pin [get_pins "$head/[dict get $reset_pin $head]"]
  set recovery [check_slack $pin max]
  set removal [check_slack $pin min]
  set met [expr {$recovery >= 0 && $removal >= 0}]
  if {!$met} {
    set all_met 0
  }
  puts [format "%s first stage %-40s recovery %8.1f ps at %s, removal %8.1f ps at %s: %s" \
          $corner $head $recovery $latest $removal $earliest \
          [expr {$met ? "one edge" : "one of two edges"}]]
}
set same_edge [expr {[llength $first] == 1 || $all_met}]
puts "$corner first stages take the release at the same edge for every arrival: [expr {$same_edge ? "yes" : "no"}]"

# HANDSHAKE OUTPUTS HELD LOW
proc output_driver {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  if {$net eq "NULL"} {
    fail "$port has no net"
  }
  set driver [driver_of $net]
  if {$driver eq {}} {
    fail "$port has no driver"
  }
  return [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
}
# Followers of each chain's last stage.
set lasts {}
dict for {head chain} $chains {
  lappend lasts [lindex $chain end]
}
set followers [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm CLK] eq "NULL" || [$inst findITerm D] eq "NULL"
      || [$inst findITerm RESETN] ne "NULL" || [$inst findITerm SETN] ne "NULL"} {
    continue
  }
  set source [source_of [$inst getName]]
  if {$source in $lasts} {
    dict lappend followers $source [$inst getName]
  }
}
foreach last $lasts {
  set names [expr {[dict exists $followers $last] ? [dict get $followers $last] : {}}]
  puts "$corner followers of $last: [expr {[llength $names] ? [join $names {, }] : "none"}]"
}

# Whether holding pin at value holds the port's driver low.
proc holds_low {pin value driver} {
  set_case_analysis $value $pin
  set result [sta::pin_sim_logic_value $driver]
  unset_case_analysis $pin
  return [expr {$result eq "0"}]
}

set verdict 1
foreach port $outputs {
  set driver [output_driver $port]
  set free [sta::pin_sim_logic_value $driver]
  if {$free ni {X U}} {
    fail "$port is constant $free with no chain held"
  }
  set holders {}
  dict for {head chain} $chains {
    set last [lindex $chain end]
    # A flop held clear has QN high, held set has QN low.
    set qn [expr {[dict get $reset_pin $last] eq "RESETN" ? 1 : 0}]
    set qn_pin [get_pins "$last/QN"]
    if {[holds_low $qn_pin $qn $driver]} {
      lappend holders $last
      continue
    }
    if {![dict exists $followers $last]} {
      continue
    }
    foreach follower [dict get $followers $last] {
      # What the follower takes at the next edge, with the chain in reset.
      set_case_analysis $qn $qn_pin
      set d [sta::pin_sim_logic_value [get_pins "$follower/D"]]
      unset_case_analysis $qn_pin
      if {$d ni {0 1}} {
        fail "$follower/D is '$d' with $last in reset, not a constant"
      }
      if {[get_pins -quiet "$follower/QN"] ne ""} {
        set follower_pin [get_pins "$follower/QN"]
        set held [expr {1 - $d}]
      } else {
        set follower_pin [get_pins "$follower/Q"]
        set held $d
      }
      if {[holds_low $follower_pin $held $driver]} {
        lappend holders "$last (through $follower)"
        break
      }
    }
  }
  set by_all [expr {[llength $holders] == [dict size $chains]}]
  set ok [expr {$by_all || ($same_edge && [llength $holders] > 0)}]
  if {!$ok} {
    set verdict 0
  }
  puts [format "%s %-14s held low by %d of %d chains (%s): %s" $corner $port [llength $holders] \
          [dict size $chains] [join $holders {, }] [expr {$ok ? "cannot open before the core" : "can open before the core"}]]
}
if {!$verdict} {
  fail "a handshake output can open while a synchronizer that resets logic behind it still holds reset"
}
puts "RESET RELEASE PASS"
