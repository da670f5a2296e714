source flow/setup.tcl

read_libraries
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set findings {}

proc found {kind text} {
  lappend ::findings "$kind: $text"
}

# CONSTRAINTS
# Every warning while the SDC is read counts, an object that matches nothing
# first of all.
set sdc $::env(CHECK_SDC)
utl::teeStringBegin
set failed [catch {read_sdc $sdc} message]
set sdc_log [utl::teeStringEnd]
if {$failed} {
  found sdc "$sdc does not read: $message"
}
foreach line [split $sdc_log "\n"] {
  if {[regexp {\[(WARNING|ERROR) STA-\d+\]} $line]} {
    found sdc $line
  }
}

# CLOCK GATES
# OpenSTA passes no edge through an ICG whose SE is held at 1, so in shift
# mode every register behind a gate would read as unclocked. SE is held at 0
# on the gates instead, which clocks those registers as sign-off does.
set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
foreach gate $gates {
  set_case_analysis 0 [get_pins [get_full_name $gate]/SE]
}

# ENDPOINTS
utl::teeStringBegin
check_setup -verbose
set setup_log [string trim [utl::teeStringEnd]]
set opened 0
foreach line [split $setup_log "\n"] {
  if {[regexp {STA-1521\].* on pin .*/SE\.$} $line]} {
    incr opened
  } elseif {[string trim $line] ne ""} {
    found setup [string trim $line]
  }
}
report_checks -unconstrained -path_delay max -format end -group_path_count 20 \
  > $reports/check_unconstrained_paths.txt

# MACROS
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED}} {
    found macro "$name is [$inst getPlacementStatus]"
    continue
  }
  if {[$inst getOrient] ni {R0 MY}} {
    found macro "$name has orientation [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    found macro "$name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
    found macro "$name is off the placement grid"
  }
  foreach other $macros {
    if {$other eq $inst || [string compare [$other getName] $name] <= 0} {
      continue
    }
    set second [$other getBBox]
    if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] &&
        [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      found macro "$name overlaps [$other getName]"
    }
  }
}

# SUPPLIES
# Cells touch the rails only once they are legal. Before that the grid is
# checked on its own and the cells by their connections alone.
utl::teeStringBegin
set legal [expr {![catch {check_placement}]}]
utl::teeStringEnd
set grid_mode [expr {$legal ? {} : {-floorplanning}}]

foreach net {VDD VSS} {
  utl::teeStringBegin
  set failed [catch {check_power_grid -net $net {*}$grid_mode} message]
  set grid_log [utl::teeStringEnd]
  if {$failed} {
    found supply "check_power_grid -net $net: $message"
  }
  foreach line [split $grid_log "\n"] {
    if {[regexp {\[(WARNING|ERROR) PSM-\d+\]} $line]} {
      found supply $line
    }
  }
}

set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    incr supply_pins
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      found supply "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
    } elseif {[$net getName] ne $expected} {
      found supply "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
    }
  }
}

# VERDICT
set mode [lindex [split [file tail $sdc] .] end-1]
set file [open $reports/check_$mode.txt w]
puts $file "checkpoint $::env(CHECK_DB)"
puts $file "sdc $sdc"
puts $file "legal_placement $legal"
puts $file "macros [llength $macros]"
puts $file "supply_pins $supply_pins"
puts $file "clock_gates [llength $gates], held open at SE by the SDC $opened"
puts $file "findings [llength $findings]"
foreach finding $findings {
  puts $file $finding
}
close $file

puts "check of $::env(CHECK_DB) with $sdc: [llength $macros] macros, $supply_pins supply pins, legal placement $legal"
puts "note: $opened of [llength $gates] clock gates were held open by the SDC and are timed with SE at 0"
foreach finding [lrange $findings 0 49] {
  puts "  $finding"
}
if {[llength $findings] > 50} {
  puts "  ... [expr {[llength $findings] - 50}] more in $reports"
}
if {[llength $findings]} {
  puts "CHECK FAILED: [llength $findings] findings"
  exit 1
}
puts "CHECK PASSED"
