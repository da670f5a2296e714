set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

proc figure {name value} {
  puts [format "%-34s %s" $name $value]
}

proc stop {message} {
  puts "ERROR $message"
  puts "CLOCK CHECK FAIL"
  exit 1
}

proc statistics {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  list [expr {$sum / [llength $values]}] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

proc buffer {master} {
  regexp {^(BUF|INV|HB|CKINV)} [$master getName]
}

proc plain {name} {
  string map {\\ {}} $name
}

# INPUTS
foreach name {CHECK_DB LEVEL CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set level $::env(LEVEL)
set corner $::env(CORNER)
set path $::env(CHECK_DB)
set sdc_file sdc/$level.func.sdc
set spef_file [file rootname $path].spef
set view_root [expr {[info exists ::env(VIEW_ROOT)] ? $::env(VIEW_ROOT) : "build"}]
if {$level ni {pjc_slice pjc_estimator pjc_top}} {
  stop "unknown level $level"
}
switch -- $corner {
  ss { set libraries_variable SLOW_LIBS }
  ff { set libraries_variable FAST_LIBS }
  default { stop "unknown corner $corner, expected ss or ff" }
}
if {![info exists ::env($libraries_variable)] || ![llength $::env($libraries_variable)]} {
  stop "$libraries_variable is not set"
}
foreach file [list $path $sdc_file {*}$::env($libraries_variable)] {
  if {![file isfile $file]} {
    stop "$file is missing"
  }
}

# TARGETS
# Port budgets count from the mean register arrival, and the 27 ps setup uncertainty is the margin kept for the
# clock between the two sides of a port, so every port register and every partition boundary stays within it.
set offset_limit 27.0

# TIMING SETUP
# One corner a session, so that each corner's figures come from its own Liberty alone.
suppress_message STA 1212
foreach lib $::env($libraries_variable) {
  read_liberty $lib
}
if {$level eq "pjc_top"} {
  foreach partition {pjc_slice pjc_estimator} {
    set view $view_root/$partition/views/$partition.$corner.lib
    if {![file isfile $view]} {
      stop "$view is missing"
    }
    read_liberty $view
  }
}
read_db $path
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
  stop "$path holds no block named $level"
}
set ::clock_tree_built 1
read_sdc $sdc_file
if {[file isfile $spef_file]} {
  read_spef $spef_file
  figure parasitics $spef_file
} else {
  if {![info exists ::env(PLATFORM_DIR)]} {
    stop "PLATFORM_DIR is not set, and the wires must be estimated without a SPEF"
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "note: no $spef_file, so the wires are estimated from placement"
  figure parasitics "estimated from placement"
}
set_propagated_clock [all_clocks]
figure database $path
figure level $level
figure corner $corner

# CLOCK TREE
set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
  stop "no clock port clk"
}
set tree_built 0
foreach iterm [[$clock_port getNet] getITerms] {
  if {[$iterm isInputSignal] && [buffer [[$iterm getInst] getMaster]]} {
    set tree_built 1
  }
}
if {!$tree_built} {
  stop "no clock tree in $path, since no buffer hangs on the clock port net"
}

# REGISTERS
# The arrival of a register is the rising clock at its clock pin, midway between the early and the late path.
# SRAMs and partitions are left out, because their own registers sit behind their clock pins.
set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [$inst getName] [[$inst getMaster] getName]
  }
}
set arrivals [dict create]
set clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  set inst_name [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]
  if {[dict exists $macros $inst_name]} continue
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]} {
    fail "no clock arrival at [get_full_name $pin]"
    continue
  }
  dict set arrivals $inst_name [expr {($late + $early) / 2.0}]
  dict set clock_pins $inst_name [get_property $pin name]
}
if {![dict size $arrivals]} {
  stop "no register is reached by the clock"
}
lassign [statistics [dict values $arrivals]] mean minimum maximum
figure registers [dict size $arrivals]
figure register_arrival_mean_ps [format %.1f $mean]
figure register_arrival_min_ps [format %.1f $minimum]
figure register_arrival_max_ps [format %.1f $maximum]

# PORT REGISTERS
# An input's port registers are those whose data pins it reaches through buffers and inverters only, and an
# output's is the register that drives it the same way. scan_en is held by case analysis, so it is left out.
set port_registers [dict create]
set unregistered {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name in {clk scan_en}} continue
  set found {}
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    lappend unregistered $name
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    set nets [list $net]
    for {set index 0} {$index < [llength $nets]} {incr index} {
      foreach iterm [[lindex $nets $index] getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set inst_name [$inst getName]
        if {[dict exists $arrivals $inst_name]} {
          if {[[$iterm getMTerm] getName] ne [dict get $clock_pins $inst_name]} {
            lappend found $inst_name
          }
        } elseif {[buffer [$inst getMaster]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ni $nets} {
              lappend nets [$output getNet]
            }
          }
        }
      }
    }
  } else {
    for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} break
      if {[dict exists $arrivals [$driver getName]]} {
        lappend found [$driver getName]
        break
      }
      if {![buffer [$driver getMaster]]} break
      set net "NULL"
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
        }
      }
    }
  }
  if {![llength $found]} {
    lappend unregistered $name
  }
  foreach inst_name [lsort -unique $found] {
    dict lappend port_registers $inst_name $name
  }
}
figure ports_without_register [llength $unregistered]
if {[llength $unregistered]} {
  puts "note: ports that reach no register directly: [join [lrange [lsort -dictionary [lmap name $unregistered {plain $name}]] 0 19] {, }][expr {[llength $unregistered] > 20 ? " and [expr {[llength $unregistered] - 20}] more" : ""}]"
}
if {![dict size $port_registers]} {
  stop "no port reaches a register"
}
set port_arrivals [lmap inst_name [dict keys $port_registers] {dict get $arrivals $inst_name}]
lassign [statistics $port_arrivals] port_mean port_minimum port_maximum
figure port_registers [dict size $port_registers]
figure port_register_arrival_mean_ps [format %.1f $port_mean]
figure port_register_arrival_min_ps [format %.1f $port_minimum]
figure port_register_arrival_max_ps [format %.1f $port_maximum]
figure port_register_skew_ps [format %.1f [expr {$port_maximum - $port_minimum}]]
figure port_register_offset_ps [format "%+.1f to %+.1f" [expr {$port_minimum - $mean}] [expr {$port_maximum - $mean}]]
set far {}
dict for {inst_name ports} $port_registers {
  set offset [expr {[dict get $arrivals $inst_name] - $mean}]
  if {abs($offset) > $offset_limit} {
    lappend far [list [expr {abs($offset)}] $offset $inst_name [lindex $ports 0]]
  }
}
foreach entry [lrange [lsort -real -decreasing -index 0 $far] 0 9] {
  lassign $entry size offset inst_name port
  fail [format "port register %s (%s) is clocked %+.1f ps off the mean" [plain $inst_name] [plain $port] $offset]
}
if {[llength $far] > 10} {
  fail "[expr {[llength $far] - 10}] more port registers are clocked more than $offset_limit ps off the mean"
}

# PARTITION BOUNDARIES
# A partition's registers are clocked at its clock pin arrival plus its own mean insertion delay, which its
# timing view report gives for the same corner.
if {$level eq "pjc_top"} {
  set partitions [dict filter $macros value pjc_*]
  if {![dict size $partitions]} {
    stop "the top holds no partitions"
  }
  dict for {inst master} $partitions {
    set report $view_root/$master/views/reports/${master}_$corner.txt
    set inside ""
    if {[file isfile $report]} {
      set file [open $report]
      regexp -line {^\s*mean_clock_arrival\s+(-?[0-9.]+(?:[eE][-+]?[0-9]+)?)} [read $file] -> inside
      close $file
    }
    if {$inside eq ""} {
      fail "$report gives no mean_clock_arrival for $inst"
      continue
    }
    set pin [get_pins -quiet $inst/clk]
    set late [expr {[llength $pin] ? [get_property $pin arrival_max_rise] : ""}]
    set early [expr {[llength $pin] ? [get_property $pin arrival_min_rise] : ""}]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
      fail "no clock arrival at $inst/clk"
      continue
    }
    set arrival [expr {($late + $early) / 2.0}]
    set offset [expr {$arrival + $inside - $mean}]
    figure "boundary $inst" [format "pin %.1f + inside %.1f = %.1f ps, %+.1f ps off the mean" \
      $arrival $inside [expr {$arrival + $inside}] $offset]
    if {abs($offset) > $offset_limit} {
      fail [format "the registers of %s are clocked %+.1f ps off the top's mean" $inst $offset]
    }
  }
}

# LISTING
if {[info exists ::env(CHECK_REPORT)] && $::env(CHECK_REPORT) ne ""} {
  set file [open $::env(CHECK_REPORT) w]
  puts $file "# register arrival_ps port"
  dict for {inst_name arrival} $arrivals {
    set ports [expr {[dict exists $port_registers $inst_name] ? [join [dict get $port_registers $inst_name] ,] : "-"}]
    puts $file [format "%s %.2f %s" [plain $inst_name] $arrival [plain $ports]]
  }
  close $file
}

if {[llength $failures]} {
  puts "CLOCK CHECK FAIL ([llength $failures] problems)"
  exit 1
}
puts "CLOCK CHECK PASS"
exit 0
