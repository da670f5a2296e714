# Correction slice, a partition placed four times, 1.25 GHz speed grade of the same RTL
kind = "block"
kit = "asap7"
cells = 48000                      # ceiling: twice the planned 24,000

[limits]
ir_drop_pct = 2.0                  # 2% inside the partition, 1% in the top, 3% per rail in all

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 2.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8                    # 1.25 GHz speed grade
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.027]

# Outline fixed at RTL freeze: 150.12 x 48.33 um
[[goal]]
figure = "die_area_um2"
max = 7255.4
