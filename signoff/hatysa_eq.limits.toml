# Hatysa-EQ sign-off limits, from the specification's targets
kind = "block"
kit = "ihp-sg13g2"

# twice the planned 33,000 cells, as a ceiling on synthesis
cells = 66000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 6.25

# core clock, functional mode: 160 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.22]

# register ring clock, asynchronous to the core
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.22]

# scan shift at 25 MHz on both clock ports
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# channelizer snapshot input and tap output, neighbor abuts
[[timing.port]]
name = "snap_*"
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "tap_*"
modes = ["func"]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 10

# register ring, half the ring period outside
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 20

# every other port in every mode
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# one block every 512 cycles in the sustained workload
[[goal]]
figure = "bench_block_cycles"
max = 512

# input port to tap output port on an update block, over every run
[[goal]]
figure = "bench_max_tap_latency"
max = 12

# outline frozen at RTL freeze: 53% starting utilization on a 1.6:1 core,
# long edge south (die 1,722.24 x 1,088.64 um)
[[goal]]
figure = "die_area_um2"
max = 1875000

[[goal]]
figure = "core_aspect_ratio"
value = "core_width_um / core_height_um"
min = 1.58
max = 1.62
