set step $::env(HANDOFF_STEP)

# PLAIN SDC
# A hand-off SDC must read in any timer without this project's files: no
# variable, no sourced file and no command beyond the SDC set. Names in
# braces may hold a $ (Yosys register names), so braced words are taken out
# before the search. The one setting allowed is OpenSTA's switch for set and
# clear arcs, which the top needs to time rst_n to its configuration outputs.
set sdc_commands {
  create_clock create_generated_clock current_design group_path set_case_analysis
  set_clock_gating_check set_clock_groups set_clock_latency set_clock_sense
  set_clock_transition set_clock_uncertainty set_data_check set_disable_timing
  set_drive set_driving_cell set_false_path set_fanout_load set_ideal_network
  set_input_delay set_input_transition set_load set_logic_dc set_logic_one
  set_logic_zero set_max_capacitance set_max_delay set_max_fanout
  set_max_transition set_min_delay set_min_pulse_width set_multicycle_path
  set_operating_conditions set_output_delay set_port_fanout_number
  set_propagated_clock set_resistance set_sense set_timing_derate set_units
  set_wire_load_min_block_size set_wire_load_mode set_wire_load_model
  set_wire_load_selection_group
}
set object_commands {
  all_clocks all_inputs all_outputs all_registers current_design get_cells
  get_clocks get_lib_cells get_lib_pins get_nets get_pins get_ports list
}

proc plain_sdc_problems {file_name} {
  set file [open $file_name]
  set lines [split [read $file] "\n"]
  close $file
  set problems {}
  set command {}
  set commands 0
  set number 0
  foreach line $lines {
    incr number
    append command $line "\n"
    if {[regexp {\\$} $line] || ![info complete $command]} {
      continue
    }
    set text [string trim $command]
    set command {}
    if {$text eq {} || [string index $text 0] eq "#"} {
      continue
    }
    # The top's SDC has the timer follow the reset synchronizers' clear
    # arcs, and OpenSTA writes that setting into the SDC as this one line.
    if {$text eq "set sta_preset_clear_arcs_enabled 1"} {
      incr commands
      continue
    }
    incr commands
    set bare $text
    while {[regsub -all {\{[^{}]*\}} $bare {} bare]} {}
    set word [lindex [split $bare " \t\n\\"] 0]
    if {$word ni $::sdc_commands} {
      lappend problems "line $number: $word is no SDC command"
    }
    if {[string first "\$" $bare] >= 0} {
      lappend problems "line $number: variable in [string range $text 0 60]"
    }
    foreach {match inner} [regexp -all -inline {\[\s*([^\s\]]+)} $bare] {
      if {$inner ni $::object_commands} {
        lappend problems "line $number: \[$inner\] is no SDC object command"
      }
    }
  }
  if {$command ne {}} {
    lappend problems "the file ends inside a command"
  }
  if {$commands == 0} {
    lappend problems "no commands"
  }
  return $problems
}

proc check_plain_sdc {file_name} {
  set problems [plain_sdc_problems $file_name]
  foreach problem [lrange $problems 0 19] {
    puts "FAIL $file_name $problem"
  }
  if {[llength $problems]} {
    error "$file_name: [llength $problems] lines are not plain SDC"
  }
  puts "plain SDC $file_name"
}

if {$step eq "check_sdc"} {
  check_plain_sdc $::env(HANDOFF_SDC)
  exit
}

source flow/setup.tcl

set source $::env(HANDOFF_SOURCE)
set out $::env(HANDOFF_OUT)

# NETLIST AND PARASITICS
# The kit's extraction rules hold one corner, so this extraction serves
# every corner's SPEF.
if {$step eq "netlist"} {
  read_db $source
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $out.v
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out.spef
  exit
}

# CONSTRAINTS
# Every corner is loaded, so that the port reference is the register nearest
# the mean clock arrival at all three. The wires are read before the SDC,
# which picks that register on the arrivals of the moment.
suppress_message STA 1111
set corners {ss tt ff}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(HANDOFF_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $source
foreach corner $corners {
  read_spef -corner $corner $::env(HANDOFF_SPEF_$corner)
}
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)
write_sdc -no_timestamp -digits 4 $out.sdc
report_checks -path_delay min_max -format end -group_path_count 3 > $reports/[file tail $out].txt
check_plain_sdc $out.sdc
