source flow/lib/init.tcl
source flow/lib/clock_tree.tcl
read_db $build/detail_place.odb

# slow and fast in one session, so that every repair sees both
read_corner_libraries {slow fast}
read_constraints
set_dont_use $dont_use
routing_layers
source flow/$level/clock.tcl

# The builder's dummy loads name a cell that it then cannot place (CTS-0118), and its non-default
# rules on 800 clock nets kept the global router in rounds of congestion iterations for 45 minutes.
# A level with a tree of its own (the top's trunk) defines build_clock_tree.
if {[llength [info procs build_clock_tree]]} {
  build_clock_tree
} else {
  if {[info exists sram_side_gates] && $sram_side_gates} { split_gates_by_sram_side $sram_halo }
  clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
    -macro_clustering_size $cts_macro_cluster_size -macro_clustering_max_diameter $cts_macro_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance -repair_clock_nets -dont_use_dummy_load -apply_ndr none
  split_clock_fanout $max_fanout $cts_root_buffer
  buffer_channel_clocks $sram_halo $cts_root_buffer
  buffer_clock_pin clk $clock_pin_buffer
}
detailed_placement

# The routed trunk runs mostly on Metal4 and Metal5 and came out 0.1 ns faster than the platform's clock
# wire value made it, so a level can name the layer that the trim and the repairs estimate clock wires with.
if {[info exists clock_wire_layer]} { set_wire_rc -clock -layer $clock_wire_layer }

# Repair skips nets under case analysis, which left scan_en driving every scan flop from its pin.
# The SDC read below sets the case analysis again.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design
split_sram_ties $sram_tie_fanout

# port budgets follow the tree
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
estimate_parasitics -placement
clock_figures clock_tree {slow fast}

if {[info exists sram_clock_margin]} {
  shorten_sram_delays slow $sram_clock_margin
}

# late outliers, early sinks, then legal again
set trim_outliers [expr {[info exists clock_trim_outliers] ? $clock_trim_outliers : 0}]
if {$trim_outliers} { redrive_late_branches slow $trim_outliers $clock_redrive_reach }
while {[trim_early_sinks slow $clock_spread $clock_trim_step $clock_trim_buffer {} 0.0 $trim_outliers]} {
  estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement
clock_figures clock_trim {slow fast}
report_stage clock_tree

# repair at both corners
repair_design
repair_timing -setup -skip_last_gasp
set cells_before_hold [lmap inst [[ord::get_db_block] getInsts] { $inst getName }]
repair_timing -hold -hold_margin $hold_margin
hold_figures clock $cells_before_hold
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
global_connect
clock_figures clock {slow fast}
report_stage clock
report_hold clock
write_db $build/clock.odb
