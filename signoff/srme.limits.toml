# Quogue-SRME model engine: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 31000                          # the planned size; sign-off allows 1.5 times it

[limits]
ir_drop_pct = 3.0                      # static drop on each rail

[routing]
top_layer = "TopMetal1"                # TopMetal2 belongs to the chip's grid
top_supply_layer = "TopMetal1"

# Clocks by mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.695                      # model clock, 115 MHz
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["host_clk"]
modes = ["func"]
period_ns = 20.0                       # register port, 50 MHz, asynchronous to clk
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0                       # scan shift, 25 MHz
uncertainty_ns = [0.05, 0.26]

# Port budgets by interface and mode
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 3.9]                  # drive input, west edge

[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 3.5]                 # model output, east edge

[[timing.port]]
name = ["host_*"]
modes = ["func"]
input_ns = [0.0, 10.0]                 # register port, south edge
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Throughput: one step of the model every 8 cycles of clk
[[goal]]
figure = "bench_cycles_per_step"
max = 8.0

[[goal]]
figure = "msteps_per_s"
value = "1000.0 / (period_clk_ns * bench_cycles_per_step)"
min = 14.375

# Twelve 512x32 SRAMs of 79,719.9 um2 each
[[goal]]
figure = "macro_area_um2"
min = 956600.0

# Outline at RTL freeze: the frozen netlist's 465,801 um2 of cells and the SRAMs' 956,638.8 um2 fill 52% of a
# 2,735,461 um2 core, which with the pin margins is a die of about 840 x 3,361 um (2,823,682 um2), four times as
# tall as wide
[[goal]]
figure = "die_area_um2"
min = 2790000.0
max = 2840000.0
