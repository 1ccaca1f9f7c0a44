# repair of the patched top, on its extracted wires, with the margins of 1.0's own repair stage
set eco_slew_margin 20
set eco_cap_margin 20
set eco_setup_margin 0.1
set eco_hold_margin 0.05
set eco_edits {}

# The start cells are kept from change, so the clock tree stays as 1.0 left it, and its trim of early
# sinks, which adds clock buffers, is not run again.
set eco_repair_dont_use {sg13g2_buf_1}
set eco_driver_buffer sg13g2_buf_4
