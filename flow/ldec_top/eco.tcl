# repair margins on the routed parasitics
set eco_slew_margin 20
set eco_cap_margin 20
set eco_setup_margin 0.1
set eco_hold_margin 0.05

# Edits by name go here, applied in the second round. The block-buffer sram pins that the repair left
# over its slew limit on the database of r18 were tied through a shared tie's buffered net, which the
# clock stage now splits (split_sram_ties), so none is needed.
set eco_edits {}
