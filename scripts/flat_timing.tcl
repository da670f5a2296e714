set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
file mkdir $out

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "FLAT FAIL: $text"
}

set summary [open $out/summary.txt w]
proc record {args} {
  puts $::summary [join $args " "]
  flush $::summary
}

# Any warning or error while a netlist, SPEF or SDC is read fails the run.
proc captured {label script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  set warnings [regexp -all -inline -line {^(?:Warning|Error).*$} $text]
  if {[llength $warnings]} {
    fail "$label: [llength $warnings] warnings, first [lindex $warnings 0]"
  }
  if {$failed} {
    fail "$label: $message"
  }
}

proc finish {} {
  foreach failure $::failures {
    record failure $failure
  }
  record status [expr {[llength $::failures] ? "fail" : "pass"}]
  close $::summary
  exit [expr {[llength $::failures] > 0}]
}

proc ui_time {value} {
  return [format %.1f $value]
}

if {$mode ni {func shift} || $corner ni {ss ff}} {
  error "FLAT_MODE must be func or shift and FLAT_CORNER ss or ff"
}
record mode $mode
record corner $corner
sta::set_thread_count [setting FLAT_THREADS 1]
suppress_msg 1212

# INPUTS
set partitions {u_slice0 pjc_slice u_slice1 pjc_slice u_slice2 pjc_slice u_slice3 pjc_slice u_estimator pjc_estimator}
set levels {pjc_top pjc_slice pjc_estimator}
set netlist(pjc_top) [setting FLAT_TOP_NETLIST build/pjc_top/11_final.v]
set netlist(pjc_slice) [setting FLAT_SLICE_NETLIST build/pjc_slice/11_final.v]
set netlist(pjc_estimator) [setting FLAT_ESTIMATOR_NETLIST build/pjc_estimator/11_final.v]
set spef(pjc_top) [setting FLAT_TOP_SPEF build/pjc_top/11_final.spef]
set spef(pjc_slice) [setting FLAT_SLICE_SPEF build/pjc_slice/11_final.spef]
set spef(pjc_estimator) [setting FLAT_ESTIMATOR_SPEF build/pjc_estimator/11_final.spef]
set sdc [setting FLAT_SDC sdc/pjc_top.$mode.sdc]

set allowed [split [setting FLAT_ALLOW_NO_SPEF ""] ,]
foreach level $allowed {
  if {$level ni $levels} {
    error "FLAT_ALLOW_NO_SPEF names $level, which is not one of $levels"
  }
}

set missing_inputs {}
foreach level $levels {
  record netlist $level $netlist($level)
  if {![file readable $netlist($level)]} {
    lappend missing_inputs $netlist($level)
  }
}
if {![file readable $sdc]} {
  lappend missing_inputs $sdc
}

set unextracted {}
foreach level $levels {
  if {[file readable $spef($level)]} {
    record spef $level $spef($level)
  } elseif {$level in $allowed} {
    lappend unextracted $level
    record spef $level MISSING
  } else {
    lappend missing_inputs $spef($level)
  }
}
record no_parasitics [expr {[llength $unextracted] ? $unextracted : "none"}]
if {[llength $unextracted]} {
  puts "FLAT WARNING: no parasitics for $unextracted, so this run is not a sign-off result"
}
if {[llength $missing_inputs]} {
  foreach file $missing_inputs {
    fail "missing input $file"
  }
  finish
}

# LIBRARIES
# The kit's FF corner also holds a later release of the SIMPLE RVT library,
# which is left out as in the partitions' back end. The register files have
# a typical view only, which both corners read.
set corner_name [string toupper $corner]
set cell_libs {}
foreach lib [lsort [glob -nocomplain [setting LIB_DIR build/lib]/asap7sc7p5t_*_${corner_name}_nldm_*.lib]] {
  if {![regexp {_(FAKE|250407)\.lib$} $lib]} {
    lappend cell_libs $lib
  }
}
if {[llength $cell_libs] != 15} {
  fail "expected 15 $corner_name cell libraries (5 families in R, L and SL), found [llength $cell_libs]"
}
set platform [setting PLATFORM_DIR [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7]
foreach lib $cell_libs {
  read_liberty $lib
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# NETLISTS
# The top goes first, so a partition module read later replaces any empty
# placeholder of the same name.
captured link {
  foreach level $levels {
    read_verilog $netlist($level)
  }
  if {![link_design -no_black_boxes pjc_top]} {
    error "pjc_top does not link"
  }
}
if {[llength $failures]} {
  finish
}

set leaf_count 0
set black_boxes {}
set iterator [sta::leaf_instance_iterator]
while {[$iterator has_next]} {
  set inst [$iterator next]
  incr leaf_count
  if {[$inst liberty_cell] eq "NULL"} {
    lappend black_boxes [get_full_name $inst]
  }
}
$iterator finish
record leaf_instances $leaf_count
if {[llength $black_boxes]} {
  fail "[llength $black_boxes] instances have no Liberty cell and no netlist, first [lrange $black_boxes 0 4]"
}

dict for {name module} $partitions {
  set inst [get_cells -quiet $name]
  if {![llength $inst]} {
    fail "instance $name of $module is not in the top netlist"
    continue
  }
  if {[get_property $inst ref_name] ne $module} {
    fail "$name is a [get_property $inst ref_name], not a $module"
    continue
  }
  set children 0
  set iterator [$inst child_iterator]
  while {[$iterator has_next]} {
    $iterator next
    incr children
  }
  $iterator finish
  record instance $name $module $children
  if {!$children} {
    fail "$name holds no cells, so $module was not linked"
  }
}
if {[llength $failures]} {
  finish
}

# PARASITICS
# The top is read first. A partition's SPEF, read under its instance, then
# adds its side of every boundary net to the top's network at the shared
# hierarchical pin, whereas a top SPEF read last would replace those nets.
if {"pjc_top" ni $unextracted} {
  captured "SPEF of pjc_top" {
    read_spef $spef(pjc_top)
  }
}
dict for {name module} $partitions {
  if {$module ni $unextracted} {
    captured "SPEF of $name" {
      read_spef -path $name $spef($module)
    }
  }
}

# A driver without loads has no wire and no parasitics, so only loaded
# drivers count. A net that touches a level run without parasitics is
# excused, and only then.
proc level_of {pin} {
  if {[regexp {^(u_slice[0-3]|u_estimator)/} [get_full_name $pin] -> name]} {
    return [dict get $::partitions $name]
  }
  return pjc_top
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set file [open $out/annotation.txt w]
puts $file $annotation
close $file

set counts [regexp -all -inline {Found (\d+) (unannotated|partially unannotated) drivers} $annotation]
if {[llength $counts] != 6} {
  fail "report_parasitic_annotation gave no driver counts"
}
set listed 0
set dangling 0
set excused 0
set unannotated {}
foreach line [split $annotation "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  incr listed
  set pin [get_pins -quiet $name]
  if {![llength $pin] && [llength [get_ports -quiet $name]]} {
    set pin [sta::get_port_pin [get_ports $name]]
  }
  if {![llength $pin]} {
    lappend unannotated "$name (not found)"
    continue
  }
  set touched [list [level_of $pin]]
  set loads 0
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {$other eq $pin} {
      continue
    }
    if {([$other is_leaf] && [$other is_load]) || ([$other is_top_level_port] && [get_property $other direction] ne "input")} {
      incr loads
      lappend touched [level_of $other]
    }
  }
  $iterator finish
  set without {}
  foreach level [lsort -unique $touched] {
    if {$level in $unextracted} {
      lappend without $level
    }
  }
  if {!$loads} {
    incr dangling
  } elseif {[llength $without]} {
    incr excused
  } else {
    lappend unannotated $name
  }
}
set reported 0
foreach {match count kind} $counts {
  incr reported $count
}
if {$listed != $reported} {
  fail "report_parasitic_annotation counts $reported drivers but lists $listed"
}
record drivers_without_loads $dangling
record drivers_excused $excused
record drivers_unannotated [llength $unannotated]
if {[llength $unannotated]} {
  fail "[llength $unannotated] loaded drivers are not or only partly annotated, first [lrange $unannotated 0 4]"
}

# CONSTRAINTS
# The SDC measures the mean register clock arrival on the propagated tree.
# It is sourced at global level and sets globals of its own (inputs,
# outputs, period), so no name of this script may match them.
set ::clock_tree_built 1
captured SDC {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so in
# shift mode every register behind a gate would be unclocked. SE is held at
# 0 on the gates instead, which clocks those registers as the shift mode does.
if {$mode eq "shift"} {
  foreach gate [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" *] {
    set_case_analysis 0 [get_pins [get_full_name $gate]/SE]
  }
}

sta::redirect_string_begin
check_setup -verbose -no_clock -loops -generated_clocks
set setup_log [string trim [sta::redirect_string_end]]
set file [open $out/check_setup.txt w]
puts $file $setup_log
close $file
set held_gates 0
set setup_findings 0
foreach line [split $setup_log "\n"] {
  if {[regexp {1521: .* on pin .*/SE\.$} $line]} {
    incr held_gates
  } elseif {[string trim $line] ne ""} {
    incr setup_findings
  }
}
record gates_with_se_held $held_gates
if {$setup_findings} {
  fail "check_setup reports $setup_findings unclocked registers, loops or bad generated clocks, see check_setup.txt"
}

# TOTALS
# Setup is signed off at SS only, hold at SS and FF.
set sides min
if {$corner eq "ss"} {
  set sides {max min}
}
foreach side {max min} {
  set check [dict get {max setup min hold} $side]
  if {$side ni $sides} {
    record ${check}_wns unchecked
    record ${check}_tns unchecked
    continue
  }
  set wns [sta::worst_slack -$side]
  set tns [sta::total_negative_slack -$side]
  record ${check}_wns [ui_time $wns]
  record ${check}_tns [ui_time $tns]
  if {$wns < 0} {
    fail "$check WNS [ui_time $wns] ps"
  }
}

# PATH CLASSES
# The worst path of all comes first, whatever its class. Boundary paths pass
# a partition pin. Internal paths start and end at
# registers or SRAMs of one partition instance.
set clock_ports {clk}
dict for {name module} $partitions {
  set boundary_inputs($name) {}
  set boundary_outputs($name) {}
  foreach pin [get_pins $name/*] {
    if {[get_property $pin lib_pin_name] in $clock_ports} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend boundary_inputs($name) $pin
    } else {
      lappend boundary_outputs($name) $pin
    }
  }
  set sequential($name) {}
}
set sequential(top) {}
foreach inst [concat [all_registers -cells] [get_cells -hierarchical -filter "ref_name =~ fakeregfile*" *]] {
  set owner top
  if {[regexp {^(u_slice[0-3]|u_estimator)/} [get_full_name $inst] -> name]} {
    set owner $name
  }
  lappend sequential($owner) $inst
}

set reports [open $out/paths.txt w]
sta::set_report_path_format full_clock_expanded
sta::set_report_path_digits 1
proc worst {check label args} {
  set side [dict get {setup max hold min} $check]
  set start [clock milliseconds]
  set ends [find_timing_paths {*}$args -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    record path $check $label none - -
    return
  }
  set end [lindex $ends 0]
  set slack [get_property $end slack]
  set from [get_full_name [get_property $end startpoint]]
  set to [get_full_name [get_property $end endpoint]]
  record path $check $label [ui_time $slack] $from $to
  puts "FLAT PATH $check $label [ui_time $slack] in [expr {([clock milliseconds] - $start) / 1000.0}] s"
  puts $::reports "==== $check $label"
  sta::redirect_string_begin
  sta::report_path_end $end
  puts $::reports [sta::redirect_string_end]
  if {$slack < 0} {
    fail "$check $label [ui_time $slack] ps from $from to $to"
  }
}

set partition_inputs {}
set partition_outputs {}
dict for {name module} $partitions {
  lappend partition_inputs {*}$boundary_inputs($name)
  lappend partition_outputs {*}$boundary_outputs($name)
}
foreach check [lmap side $sides {dict get {max setup min hold} $side}] {
  worst $check any
  dict for {name module} $partitions {
    worst $check into_$name -through $boundary_inputs($name)
    worst $check out_of_$name -through $boundary_outputs($name)
  }
  worst $check top_to_partition -from $sequential(top) -through $partition_inputs
  worst $check partition_to_top -through $partition_outputs -to $sequential(top)
  worst $check partition_to_partition -through $partition_outputs -through $partition_inputs
  dict for {name module} $partitions {
    worst $check inside_$name -from $sequential($name) -to $sequential($name)
  }
}
close $reports

# VERDICT
finish
