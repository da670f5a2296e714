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
# The register file has a typical timing view only, so it is derated by 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT REFERENCE
# Port delays count from the mean clock arrival at the registers. Before the tree is built this is the clock itself.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# PORTS
# Every port leaves 60% of the period outside the partition, so each input must reach its first flop within the
# remaining 40%.
set budget [expr {0.6 * $period}]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay {*}$outside -min 0 $inputs
set_input_delay {*}$outside -max $budget $inputs
set_output_delay {*}$outside -min 0 $outputs
set_output_delay {*}$outside -max $budget $outputs
