# compact derivative of the block (release 1.3): release 1.0's limits in a smaller outline, at
# about 64% starting utilization
kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 4.0

# functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.51
uncertainty_ns = [0.05, 0.2553]

[[timing.clock]]
name = ["lane0_clk", "lane1_clk", "lane2_clk", "lane3_clk"]
modes = ["func"]
period_ns = 24.95
uncertainty_ns = [0.05, 0.7485]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# scan shift, one test clock on every clock port
[[timing.clock]]
name = "test_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# every port, every mode
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# lane inputs, timed from the recovered clock at its pin
[[timing.port]]
name = ["lane*_data*", "lane*_valid"]
modes = ["func"]
input_ns = [1.5, 10.0]
against = "pin"

# event output
[[timing.port]]
name = ["evt_data*", "evt_valid", "evt_sof", "evt_eof"]
modes = ["func"]
output_ns = [0.0, 3.8]

[[timing.port]]
name = "evt_ready"
modes = ["func"]
input_ns = [0.0, 4.3]

[[timing.port]]
name = "busy"
modes = ["func"]
output_ns = [0.0, 3.8]

# ring, timed from the ring clock at its pin
[[timing.port]]
name = "ring_in"
modes = ["func"]
input_ns = [0.0, 25.0]
against = "pin"

[[timing.port]]
name = "ring_out"
modes = ["func"]
output_ns = [0.0, 25.0]
against = "pin"

# scan outputs also toggle in functional mode
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_pct = [0.0, 50.0]
optional = true

# scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# throughput: four full lanes at a mean coded element of 24 bits
[[goal]]
figure = "bench_lane_mbps"
min = 2564

[[goal]]
figure = "bench_element_bits"
max = 24.0

# trailer of the slowest lane to the crossing's first element, in core cycles
[[goal]]
figure = "bench_latency_cycles"
max = 12

# outline: release 1.1's standard cells after scan (1.003 mm2) and the eight macros at about 64%
# starting utilization, 1.6:1; the largest such die on the row and site grid is 2,431.20 x 1,519.56 um
[[goal]]
figure = "die_area_um2"
max = 3700000
