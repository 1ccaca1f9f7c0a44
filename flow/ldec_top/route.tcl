# global route over the srams on Metal5, clock nets ahead of the rest
set route_srams_as_covers 1
set clock_nets_first 1

# The north strip above the fourth partition carries every lane's bus east, and global routing left 28
# overflows there with half of Metal3 held back. The strip has few cell pins, so Metal3 keeps 60%.
set_global_routing_layer_adjustment Metal3 0.4

# antenna diodes
set antenna_cell sg13g2_antennanp
set antenna_pin A
set antenna_margin 30

# No diodes at global route. The repair there routed its nets again among the others, and some then went
# round the bank (0.91 pF on one register input), after the last electrical repair. Five rounds also put
# five diodes on each clock-gate enable of the host output, 30 loads on one net. The rounds after detailed
# routing see the real wires and leave the rest of the route in place.
set antenna_iterations 0

# fill, no decap
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Repair on global-route parasitics. On the routed top, extraction and the detailed router's diodes left
# clock-gate enables of the bank 19% over the slew limit and two buffers 24% over their capacitance
# limit after a repair with 20% margin, and the fast corner had 35 ps less hold slack at the sram address pins.
set repair_margin 35

# Setup margin at global route. A clock-gate enable in the bank met by +0.12 ns there and missed by 0.35 ns
# after detailed routing, on its diodes and the longer routed net, once its clock's own shift is left out.
set setup_margin 0.2
set hold_margin 0.10
