source flow/lib/init.tcl
read_stage global_place
read_constraints
set_dont_use $dont_use
routing_layers

set displacement [expr {[info exists place_displacement] ? [list -max_displacement $place_displacement] : {}}]
detailed_placement {*}$displacement

# setup repair on placement parasitics, then legal again
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
detailed_placement {*}$displacement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
global_connect
report_stage detail_place
write_db $build/detail_place.odb
write_def $build/detail_place.def
