# grudziadz-ldec link-group partition: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 32000                    # twice the partition's estimate of 16,000

[limits]
ir_drop_pct = 1.5                # the partition's share of the 3% per rail

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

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

[[goal]]
figure = "die_area_um2"              # outline fixed at RTL freeze: 1035.36 x 1485.54 um
max = 1538100
