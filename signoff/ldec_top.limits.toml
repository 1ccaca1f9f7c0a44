# grudziadz-ldec top level: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 24000                    # twice the top's own estimate of 12,000

[limits]
ir_drop_pct = 1.5                # the top's share of the 3% per rail

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 8.5               # longest bound on a crossing or an asynchronous input

# clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.51                 # 117.5 MHz
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 25.0                 # 40 MHz
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk", "ring_clk"]
modes = ["shift"]
period_ns = 50.0                 # scan shift at 20 MHz
uncertainty_ns = [0.05, 0.25]

# link side, south edge
[[timing.port]]
name = ["link_symbol", "link_valid"]
modes = ["func"]
input_ns = [0.0, 3.4]

[[timing.port]]
name = ["link_busy"]
modes = ["func"]
output_ns = [0.0, 3.8]

# host port, east edge
[[timing.port]]
name = ["host_*"]
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

# register ring, west edge
[[timing.port]]
name = ["ring_in_*"]
modes = ["func"]
input_pct = [0, 50]

[[timing.port]]
name = ["ring_out_*"]
modes = ["func"]
output_pct = [0, 50]

# test ports in functional mode
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

# drivers and loads
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[goal]]
figure = "bench_link_mbytes_per_s"   # 24 links at 1.0 Gb/s
min = 2400

[[goal]]
figure = "die_area_um2"              # outline fixed at RTL freeze: 5692.80 x 1704.78 um
max = 9705000
