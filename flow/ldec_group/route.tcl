# antenna diodes
set antenna_cell sg13g2_antennanp
set antenna_pin A
set antenna_margin 30

# fill, no decap
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# repair on global-route parasitics; extraction gave up to 85% more capacitance than the estimate on a
# few nets into the sram channel, and the fast corner 35 ps less hold slack at the sram address pins
set repair_margin 40
set hold_margin 0.10

# Slew is repaired with a wider margin. A 560 um data net into the queue's head registers was estimated
# under the 40% margin and extracted at 197 fF, with 2.84 ns of slew against 2.507.
set slew_margin 60

# clock nets alone first; the net from the pin buffer to the roots otherwise took detours of 400 to 550 um
set clock_nets_first 1

# Clock wires on Metal4 and Metal5 only. Routed first, the tree otherwise goes on Metal2 and Metal3,
# with two to four times the resistance of the Metal4 that the clock stage estimates it with.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock Metal4-$max_routing_layer
