set top ldec_top
set blocks {ldec_group}
set sram RM_IHPSG13_2P_512x32_c2_bm_bist

# synthesis
set clock_period_ps 8510
# the east end's reset synchroniser and the busy repeaters would otherwise merge with their equals
set keep_registers {u_core_reset.stage* u_east_reset.stage* u_busy_control.busy_repeat u_busy_control.group_busy}

# floorplan
set utilization 0.50
set core_margin 20.0
set partition_channel 39.84
set partition_west_room 60.0
set bank_gap 120.0
set bank_east_column 60.0
set sram_halo 10.0
set sram_channel 48.0
set north_strip_min 120.0

# power grid
set grid_layers {TopMetal1 TopMetal2}
set supply_pin_layer TopMetal2

# routing
set min_routing_layer Metal2
set max_routing_layer Metal5

# scan
set scan_chains {clk 4 ring_clk 1}
set sync_first_stage {*.stage1_reg}

# placement
set place_density 0.60
