source flow/lib/init.tcl
source flow/lib/scan.tcl
source flow/lib/ties.tcl
read_stage floorplan
read_constraints
set_dont_use $dont_use
routing_layers

# timing-driven global placement, routability-driven where the level asks for it
if {![info exists place_routability] || $place_routability} {
  global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1
} else {
  global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1
}

# chains restitched and ties regrouped in placement order
scan_stitch placement
share_ties sg13g2_tiehi L_HI placement

# port buffers and electrical repair
estimate_parasitics -placement
buffer_ports
repair_design

estimate_parasitics -placement
global_connect
report_stage global_place
write_db $build/global_place.odb
