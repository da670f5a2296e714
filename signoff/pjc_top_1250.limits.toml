# Top level: staging, bin distribution, configuration and timing-recovery port, 1.25 GHz speed grade of the same RTL
kind = "block"
kit = "asap7"
cells = 20000                      # ceiling: twice the planned 10,000 cells of its own

[limits]
ir_drop_pct = 1.0                  # 1% in the top, 2% inside each partition, 3% per rail in all

[routing]
top_layer = "M7"
top_supply_layer = "M7"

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

# Port budgets, outside the block, from the mean clock arrival at the registers.
# The spectrum and configuration budgets keep their share of the period at
# 1.125 GHz (45%, 40%, 50%), rounded up. The timing-recovery neighbour's loop
# can't be pipelined, so its 578 ps does not shrink with the period.
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.360]

[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 0.321]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["tr_*"]
modes = ["func"]
input_ns = [0.0, 0.578]
output_ns = [0.0, 0.578]

# Scan ports, and every port in shift mode
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Throughput and latency from the top-level testbench's sustained workload
[[goal]]
figure = "bench_block_cycles"
max = 16

[[goal]]
figure = "bench_latency_cycles"
max = 56

# Outline fixed at RTL freeze: 174.96 x 309.96 um
[[goal]]
figure = "die_area_um2"
max = 54230.7
