# B-step of the estimator: a metal-only change on the A-step's final
# database (the freeze and the sticky saturation bit). The same locked limits
# apply; the layout must keep everything below M2 of the A-step.
include = "signoff/pjc_estimator.limits.toml"
name = "pjc_estimator_b"
design = "designs/pjc_estimator_b.json"

[files]
synth = "build/bstep/pjc_estimator/1_synth.v"
odb = "build/bstep/pjc_estimator/11_final.odb"
gds = "build/bstep/pjc_estimator/pjc_estimator.gds"

# MODES
[[mode]]
name = "func"
sdc = ["sdc/pjc_estimator.func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/pjc_estimator.shift.sdc"]

# PORT BUDGETS
# Every partition port leaves 60% of the period outside, and partition outputs are registered.
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# SRAM
# The kit's model of the register file has other ports and ORs the write data into the old word.
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

# The bench builds the whole top, so it needs the other partition's register file too.
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and the chains are stitched in the layout"

# METAL-ONLY CHANGE
# The change uses spare cells only, so ports, placement, the base layers, the
# pins and their order, the outline and the clock tree are those of the
# A-step, and the wiring through M1 is unchanged but for the access vias
# that the used spares' outputs need.
[frozen]
start = "build/bstep/astep/pjc_estimator/pjc_estimator.odb"
keep = ["ports", "placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M1"]
except = ["bstep_spare_*"]
reason = "a spare's output has no VIA12 in the A-step, so each output that the change uses gets one, placed on an M2 track where its M1 enclosure lies inside the pin; the M1 mask stays as it was, which the base-layer XOR shows, and every other pin keeps its A-step via"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# HISTORY AT RESET
# The main bench holds the twelve runs it may have, so the run that resets the
# estimator at edges 25 to 27 of a block is a second call of the same bench.
[[extra_bench]]
top = "pjc_tb"
files = ["tb/pjc_tb.sv", "tb/cells/ICGx1_ASAP7_75t_R.sv", "rtl/macros/fakeregfile_128x64.v", "rtl/macros/fakeregfile_64x64.v"]
plusargs = ["+test=history_reset +cases=cases_b"]
