include = "signoff/pjc_slice.limits.toml"
design = "designs/pjc_slice.json"

[files]
synth = "build/pjc_slice/1_synth.v"
odb = "build/pjc_slice/11_final.odb"
gds = "build/pjc_slice/pjc_slice.gds"

# MODES
[[mode]]
name = "func"
sdc = ["sdc/pjc_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/pjc_slice.shift.sdc"]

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
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

# The bench builds the whole top, so it needs the other partition's register file too.
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and the chains are stitched in the layout"

# HISTORY AT RESET
# The main bench holds the twelve runs it may have, so the run that resets the
# estimator at edges 25 to 27 of a block is a second call of the same bench.
[[extra_bench]]
top = "pjc_tb"
files = ["tb/pjc_tb.sv", "tb/cells/ICGx1_ASAP7_75t_R.sv", "rtl/macros/fakeregfile_128x64.v", "rtl/macros/fakeregfile_64x64.v"]
plusargs = ["+test=history_reset"]
