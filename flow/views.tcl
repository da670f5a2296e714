source flow/setup.tcl

set source $::env(VIEW_SOURCE)
set view $::env(VIEW)

# LIBRARIES
# One corner a session. With several corners loaded, every view would get
# the slow clock-to-output, which hides hold misses at the top.
if {$view ne "lef"} {
  foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
  }
  foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
}
read_db $source

set block [ord::get_db_block]

# A partition with its tree is modelled with a propagated clock, so the
# model carries the real clock insertion. A routed one brings its own
# extracted wires.
set routed [file exists [file rootname $source].spef]
set tree_built 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    set tree_built 1
    break
  }
}

# ABSTRACT
# The partition routes on every layer up to M6 once it is finished, so those
# layers are obstructed over the whole die even where the placed database
# has no shapes yet. The obstructions live in this session only.
if {$view eq "lef"} {
  set die [$block getDieArea]
  set tech [ord::get_db_tech]
  foreach name {M1 M2 M3 M4 M5 M6} {
    odb::dbObstruction_create $block [$tech findLayer $name] \
      [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
  write_abstract_lef -bloat_occupied_layers $build/$level.lef
  puts "abstract $build/$level.lef"
  exit
}

# Every instance must have a timing view at this corner, or the model would
# silently lose its paths.
set missing {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  if {[get_lib_cells -quiet */[$master getName]] eq ""} {
    lappend missing [$master getName]
  }
}
if {[llength $missing]} {
  error "no $view timing for [lsort -unique $missing]"
}

# CONSTRAINTS
# The clock port must have no driving cell, since write_timing_model adds
# its delay to every arc of the model. The other inputs keep theirs.
set sdc_file sdc/$level.func.sdc
set file [open $sdc_file]
set sdc [read $file]
close $file
set drivers [regexp -all -line {^\s*set_driving_cell\s} $sdc]
set changed [regsub -all -line {^(\s*set_driving_cell\s.*)\[all_inputs\]\s*$} $sdc {\1[all_inputs -no_clocks]} sdc]
if {$changed != $drivers} {
  error "$sdc_file: [expr {$drivers - $changed}] set_driving_cell commands not on \[all_inputs\], so the clock port may keep its driver"
}
if {$tree_built} {
  set ::clock_tree_built 1
}
if {$routed} {
  read_spef [file rootname $source].spef
}
set view_sdc $build/$level.$view.sdc
set file [open $view_sdc w]
puts -nonewline $file $sdc
close $file
read_sdc $view_sdc

if {!$routed} {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# MODEL
set model $build/$level.$view.lib
write_timing_model -library_name ${level}_$view -cell_name $level $model

# This OpenSTA takes a model's clock tree path from the propagated network
# even while the clock is ideal, and a top with an ideal clock subtracts
# that path from every clock-to-output arc (900 ps through the estimator's
# unbuffered gates). Before the partition has its tree, the path is zeroed.
if {![get_property [get_clocks clk] is_propagated]} {
  set file [open $model]
  set text [read $file]
  close $file
  set pattern {(_clock_tree_path;[^\}]*values\(")[^"]*("[^\}]*\}[^\}]*values\(")[^"]*"}
  set paths [regsub -all $pattern $text {\10.00000\20.00000"} text]
  if {$paths != [regexp -all {_clock_tree_path;} $text]} {
    error "$model: clock tree paths in an unexpected form"
  }
  set file [open $model w]
  puts -nonewline $file $text
  close $file
}
report_checks -path_delay max -format end -group_path_count 5 > $reports/${level}_$view.txt
set file [open $reports/${level}_$view.txt a]
puts $file [format "mean_clock_arrival %.1f" [mean_clock_arrival clk]]
close $file
report_wns -digits 1 >> $reports/${level}_$view.txt
report_tns -digits 1 >> $reports/${level}_$view.txt
puts "timing model $build/$level.$view.lib"
