source flow/lib/init.tcl
source flow/lib/scan.tcl
read_stage floorplan
read_constraints
set_dont_use $dont_use
routing_layers

# timing- and routability-driven global placement
global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1

# chains restitched in placement order
scan_stitch placement

# port buffers and electrical repair
estimate_parasitics -placement
buffer_ports
repair_design

estimate_parasitics -placement
global_connect
report_stage global_place
write_db $build/global_place.odb
