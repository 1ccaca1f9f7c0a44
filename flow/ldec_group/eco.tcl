# repair margins on the routed parasitics
set eco_slew_margin 10
set eco_cap_margin 10
set eco_setup_margin 0.05
set eco_hold_margin 0.06

# edits on the repaired database, applied in the second round; none so far
set eco_edits {}

# the buffer beside a driver that stays over its capacitance limit on the extracted wires
set eco_driver_buffer sg13g2_buf_4
