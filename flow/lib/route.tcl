source flow/lib/init.tcl
read_db $build/global_route.odb
read_corner_libraries {slow fast}
set ::clock_tree_built 1
read_constraints
routing_layers
source flow/$level/route.tcl

detailed_route -output_drc $build/reports/route_drc.rpt \
  -verbose 1

# Antennas that the routed wires still break get diodes and another pass, with the fill out of their way.
# A pass moves other wires and can break the rule on a net that passed before, so it repeats.
set antenna_rounds 3
set round 0
while {[check_antennas] && [incr round] <= $antenna_rounds} {
  remove_fillers
  repair_antennas $antenna_cell -iterations 1 -ratio_margin $antenna_margin
  detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1
  filler_placement $fill_cells
}
check_antennas -report_file $build/reports/route_antennas.txt
check_placement -verbose
global_connect

# written before extraction, which drops the router's patches
write_db $build/route.odb

extract_corners {slow fast}
report_stage route
report_checks -path_delay min -group_path_count 5 -format end > $build/reports/route_hold.txt
