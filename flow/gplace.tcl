source flow/setup.tcl

load_checkpoint 4_scan.odb
read_constraints

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density 0.65 -pad_left 1 -pad_right 1

# REPAIR
# Every port gets its own buffer, so that the top sees one small load and one
# known driver at each pin.
estimate_parasitics -placement
# Port buffers are plain BUFx2, because left to itself the resizer picks a
# hold buffer (HB3xp67) that costs the input paths about 180 ps.
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R
repair_design

# Setup repair runs here as well, since the legalizer loses far more on a
# block that misses timing by 150 ps than on one close to it. A block that
# misses by more than 40% of the period needs new RTL, and repair would only
# run for hours, so it is skipped there.
set period [get_property [get_clocks clk] period]
set slack [sta::worst_slack -max]
if {$slack > -0.4 * $period} {
  repair_timing -setup -skip_last_gasp
  estimate_parasitics -placement
} else {
  puts [format "setup repair skipped at %.0f ps of slack" $slack]
}

# New buffers get their supplies here, because the grid rules only apply on request.
global_connect

# REPORTS
write_stage_reports gplace

write_db $build/5_gplace.odb
