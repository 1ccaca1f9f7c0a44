set top ldec_group
set blocks {}
set sram RM_IHPSG13_2P_512x32_c2_bm_bist

# synthesis
set clock_period_ps 8510

# floorplan
set utilization 0.52
set aspect [expr {1.3 / 0.9}]
set core_margin 15.0
set sram_halo 6.0
set sram_channel 84.0

# power grid
set grid_layers {Metal5 TopMetal1}
set supply_pin_layer TopMetal1

# routing
set min_routing_layer Metal2
set max_routing_layer Metal5

# scan
set scan_chains {clk 4 ring_clk 1}
set sync_first_stage {*.stage1_reg}

# placement
set place_density 0.65
