# CLOCK
set period 10000
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# scan_en is held high so that every flop shifts. The functional paths are timed in their own mode.
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# The partitions' timing models set no slew limit on their pins, so the
# kit's 320 ps is set on the design to hold the long nets into them too.
set_max_transition 320 [current_design]

# PORT REFERENCE
# Port delays count from the mean clock arrival at the registers. Before the tree is built this is the clock itself.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# PORTS
set budget [expr {0.4 * $period}]
set inputs [get_ports {in_valid in_sob in_data[*] cfg_in_valid cfg_in_data[*] cfg_out_ready tr_step scan_en scan_in[*]}]
set outputs [all_outputs]
set_input_delay {*}$outside -min 0 $inputs
set_input_delay {*}$outside -max $budget $inputs
set_output_delay {*}$outside -min 0 $outputs
set_output_delay {*}$outside -max $budget $outputs

# RESET
# The chip asserts rst_n from a register on clk, within the budget of the
# other ports. Its fall clears both synchronizers at once, and the
# handshake synchronizer gates cfg_in_ready, cfg_out_valid and cfg_out_data.
# The timer follows a flop's clear arc only when told, so it is told here.
set ::sta_preset_clear_arcs_enabled 1
set reset_outside $budget
# rst_n has no clock of its own in the block, so every path from it gets what
# the outside budget leaves of the period: the recovery at both synchronizers,
# the configuration outputs beyond their output delay, and the registers that
# take srst_n.
set_max_delay -ignore_clock_latency [expr {$period - $reset_outside}] -from [get_ports rst_n]
# rst_n has no minimum delay, so the raw pin has no removal or hold check. A
# removal miss at a synchronizer's first flop moves its release by one edge,
# which its second flop resolves, and the two synchronizers may then release
# one edge apart. cfg_in_ready is gated by both, and cfg_out_valid by the
# handshake synchronizer and a register that follows srst_n, so neither
# opens before the decoder leaves reset (scripts/reset_release.tcl checks
# that each output is held low by each synchronizer). The fall lasts at
# least one whole cycle, so a register that takes srst_n, or the chip's
# register that takes a configuration output, may see it one edge early,
# and the block is in reset from the next edge on either way.
set_false_path -hold -from [get_ports rst_n]
# The core synchronizer's last flop must be found, since an empty -through
# below would make every path from rst_n to cfg_in_ready false.
set core_release [get_pins {u_reset_sync.srst_n*/QN}]
if {[llength $core_release] != 1} {
  error "expected one QN pin of the core synchronizer's last flop, found [llength $core_release]"
}
# The core synchronizer's output srst_n gates cfg_in_ready for the release,
# which clk launches and which is timed. srst_n falls only when rst_n falls,
# which clears the handshake synchronizer at the same time, and that one
# alone brings the same gate low within the budget above. A fall through
# srst_n can only bring cfg_in_ready low sooner, so its path from rst_n to
# that pin is false.
set_false_path -from [get_ports rst_n] -through $core_release -to [get_ports cfg_in_ready]
