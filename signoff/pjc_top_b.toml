include = "signoff/pjc_top.limits.toml"
name = "pjc_top_b"
design = "designs/pjc_top_b.json"

[files]
synth = "build/pjc_top/1_synth.v"
odb = "build/bstep/pjc_top/11_final.odb"
gds = "build/bstep/pjc_top/pjc_top.gds"

# MODES
[[mode]]
name = "func"
sdc = ["sdc/pjc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/pjc_top.shift.sdc"]

# HARDENED PARTITIONS
[[macro]]
name = "pjc_slice"
lef = "build/bstep/astep/pjc_slice/pjc_slice.lef"
gds = "build/bstep/astep/pjc_slice/pjc_slice.gds"
lib = { slow = "build/bstep/astep/pjc_slice/pjc_slice.ss.lib", typical = "build/bstep/astep/pjc_slice/pjc_slice.tt.lib", fast = "build/bstep/astep/pjc_slice/pjc_slice.ff.lib" }

[[macro]]
name = "pjc_estimator"
lef = "build/bstep/pjc_estimator/views/pjc_estimator.lef"
gds = "build/bstep/pjc_estimator/views/pjc_estimator.gds"
lib = { slow = "build/bstep/pjc_estimator/views/pjc_estimator.ss.lib", typical = "build/bstep/pjc_estimator/views/pjc_estimator.tt.lib", fast = "build/bstep/pjc_estimator/views/pjc_estimator.ff.lib" }
report = "build/signoff/pjc_estimator_b/report.json"

# SRAMS
# The kit's models of the register files have other ports and OR the write data into the old word.
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

# RESET
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "reset pin, asserted at once and released by two two-flop synchronizers, one for the core and one for the configuration handshakes, which also wait for a register on the core synchronizer's output"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["shift"]
reason = "the synchronizer flops are not scan flops, so shifting leaves the reset path as in functional mode"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and the chains are stitched in the layout"

# CONFIGURATION PACKETS
# The response word carries 2 in bits 31:28 and 0 in bits 27:24 (interface, Configuration packets), and bit 29 is
# 1 only with cfg_out_valid, since the word is 0 while nothing is valid.
[[allow]]
what = "constant_output"
names = ["cfg_out_data[24]", "cfg_out_data[25]", "cfg_out_data[26]", "cfg_out_data[27]", "cfg_out_data[28]", "cfg_out_data[30]", "cfg_out_data[31]"]
reason = "fixed fields of the response word: 0 in bits 27:24 and 28, 30 and 31 of the response code 2"

[[allow]]
what = "unread_input"
names = ["cfg_in_data[24]", "cfg_in_data[25]", "cfg_in_data[26]", "cfg_in_data[27]"]
reason = "bits 27:24 of a configuration packet are unused (interface, Configuration packets)"

# METAL-ONLY CHANGE OF A PARTITION
# Only the estimator's inside changes. Its pins and abstract are the A-step's,
# so the top's own database is taken unchanged, every routing layer included.
# The start is the released A-step top's DEF from revision a's hand-off,
# because sign-off refuses a start equal to the final database, and the B-step
# top's is a copy.
[frozen]
start = "build/bstep/astep/pjc_top/pjc_top.def"
keep = ["ports", "netlist", "placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7"]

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
