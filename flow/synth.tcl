yosys -import

set level $::env(LEVEL)
set build $::env(BUILD)
set lib_dir $::env(LIB_DIR)
set platform $::env(PLATFORM_DIR)
file mkdir $build/reports

# LIBRARIES
# RVT comes first and alone gives the flops. LVT is offered to ABC next to
# it, and SLVT is left out of synthesis.
set cell_libs [concat \
  [lsort [glob $lib_dir/asap7sc7p5t_*_RVT_SS_*.lib]] \
  [lsort [glob $lib_dir/asap7sc7p5t_*_LVT_SS_*.lib]]]
set flop_lib [glob $lib_dir/asap7sc7p5t_SEQ_RVT_SS_*.lib]
set sram_libs [list \
  $platform/lib/NLDM/fakeregfile_128x64.lib \
  $platform/lib/NLDM/fakeregfile_64x64.lib]

foreach lib [concat $cell_libs $sram_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

set liberty_args {}
foreach lib $cell_libs {
  lappend liberty_args -liberty $lib
}

# RTL
# The partitions are hardened on their own, so the top sees them as black
# boxes. The macro models under rtl/macros are for simulation only.
set sources $::env(RTL_FILES)

set blackboxes {}
if {$level eq "pjc_top"} {
  set blackboxes {--blackboxed-module pjc_slice --blackboxed-module pjc_estimator}
}

read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions \
  --top $level {*}$blackboxes {*}$sources
setattr -unset init
hierarchy -check -top $level

# KEEP
# The clock gates are instances of the kit cell. Only the reset synchronizer
# has asynchronous flops, and it must stay two separate stages.
yosys proc
setattr -set keep 1 t:ICGx1_ASAP7_75t_R
setattr -set keep 1 t:\$adff

# GENERIC SYNTHESIS
# Carry chains get Kogge-Stone prefix trees, since ripple carries cost the
# CORDIC stages about 70 ps at the slow corner.
# The hierarchy stays until ABC has mapped each module on its own, because a
# flat run relaxes its delay target for the whole block as soon as one path
# (the estimator's phase CORDIC) cannot meet it.
set prefix_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $level -extra-map $prefix_map -run :fine
synth -top $level -noabc -extra-map $prefix_map -run fine:check
opt -purge
yosys rename -wire

# FLOPS
# Only DFFHQNx1 has a scan twin (SDFHx1), so every other plain flop is
# barred. DFFASRHQNx1 stays for the asynchronous synchronizer.
set flop_dont_use {
  DFFHQNx2_* DFFHQNx3_* DFFHQx4_* DFFLQNx* DFFLQx4_*
  DHLx* DLLx* SDF* ICG*
}
set dont_use_args {}
foreach cell $flop_dont_use {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# COMBINATIONAL MAPPING
setundef -zero
set constraints $build/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_R"
puts $file "set_load 3.898"
close $file

# The kit's flow bars every xp cell. Here only the weakest (xp33) and the
# hold buffers (HB), which ABC would take as cheap buffers, are barred,
# because the xp5 and xp67 gates saved both area and 130 ps on the slice.
set gate_dont_use {*xp33_ASAP7* HB* SDF* ICG* DFF* DHL* DLL*}
set abc_dont_use {}
foreach cell $gate_dont_use {
  lappend abc_dont_use -dont_use $cell
}
abc -D 600 -constr $constraints {*}$liberty_args {*}$abc_dont_use

# Cells of each unit, while the hierarchy still stands
tee -q -o $build/reports/synth_units.txt stat -top $level
flatten
opt_clean -purge

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y
opt_clean -purge

# REPORTS
tee -o $build/reports/synth_check.txt check -assert -mapped
foreach lib $sram_libs {
  lappend liberty_args -liberty $lib
}
tee -o $build/reports/synth_stat.txt stat {*}$liberty_args

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
