# The partitions' GDS carry the same kit cells as the cell libraries, so
# they are read as whole cells over the top's copies rather than added to
# them, which would double every shape. KLayout finds the LEFs relative to
# the DEF, so its technology file is written beside it. The partitions'
# abstracts are read from the links beside the DEF, and listing them again
# would define each macro twice.
set lef $platform/lef
set lef_files [list $lef/asap7_tech_1x_201209.lef $lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $lef/asap7sc7p5t_28_L_1x_220121a.lef $lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $lef/fakeregfile_128x64.lef $lef/fakeregfile_64x64.lef]
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform/KLayout/asap7.lyt --output $build/klayout.lyt --reference-dir $build \
  --lef-files {*}$lef_files
set cell_gds {}
foreach library {R L SL SRAM} {
  lappend cell_gds $platform/gds/asap7sc7p5t_28_${library}_220121a.gds
}
set merge_script $build/merge_gds.py
set file [open $merge_script w]
puts $file {import sys
import pya

tech = pya.Technology()
tech.load(tech_file)
layout = pya.Layout()
layout.read(in_def, tech.load_layout_options)
top = layout.cell(design_name)
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for name in cell_files.split():
    layout.read(name)
whole = pya.LoadLayoutOptions()
whole.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for name in block_files.split():
    layout.read(name, whole)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(design_name).copy_tree(top)
errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and not cell.name.startswith("fakeregfile_"):
        print("[ERROR] cell %s has no layout" % cell.name)
        errors += 1
    if cell.name != design_name and cell.parent_cells() == 0:
        print("[ERROR] orphan cell %s" % cell.name)
        errors += 1
merged.write(out_file)
sys.exit(1 if errors else 0)
}
close $file
file delete $build/$level.gds
if {[catch {exec klayout -zz -rd design_name=$level -rd in_def=$build/11_final.def \
      -rd cell_files=[join $cell_gds] -rd block_files=$::env(TOP_GDS) \
      -rd out_file=$build/$level.gds -rd tech_file=$build/klayout.lyt \
      -r $merge_script >& $build/logs/gds.log}]} {
  lappend failures "GDS merge failed, see $build/logs/gds.log"
} elseif {[catch {exec python3 scripts/gds_dates.py $build/$level.gds} message]} {
  lappend failures "GDS dates: $message"
}
