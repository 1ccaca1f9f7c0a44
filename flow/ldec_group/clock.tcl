# a strong buffer beside the clock pin
set clock_pin_buffer sg13g2_buf_16

# tree builder settings; the kit's fanout limit of 8 binds the leaves as well
set cts_buffers {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
set cts_root_buffer sg13g2_buf_8
set cts_cluster_size 8
set cts_cluster_diameter 50
set cts_buffer_distance 400

# the kit's limit, which the builder leaves at the roots of small trees
set max_fanout 8

# registers on both sides of the lower sram get a clock gate for each side
set sram_side_gates 1

# the 390 clock gates and the sram clock pins form the builder's macro tree
set cts_macro_cluster_size 8
set cts_macro_cluster_diameter 300

# sram clock pins kept at most this much after the flops' mean
set sram_clock_margin 0.05

# clock wires after the builder
set clock_wire_layer Metal4

# spread of clk at the slow corner closed from below, to the latest sink but the last eight; those
# (the channel's registers) are first driven from a clock net within 200 um that arrives early enough
set clock_spread 0.22
set clock_trim_outliers 8
set clock_redrive_reach 200
set clock_trim_step 0.15
set clock_trim_buffer sg13g2_buf_2

# ties on sram pins
set sram_tie_fanout 1

# hold repair
set hold_margin 0.05
