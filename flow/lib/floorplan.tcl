source flow/lib/init.tcl
source flow/lib/scan.tcl
source flow/lib/ties.tcl
read_netlist
read_constraints
set_dont_use $dont_use

# scan flops and chains in name order; the grid must not exist yet, or scan_replace fails
scan_replace
scan_stitch name

# ties: the high side (every RESET_B of a flop without reset) shared, the low side one a load
repair_tie_fanout sg13g2_tielo/L_LO
share_ties sg13g2_tiehi L_HI name

source flow/$level/floorplan.tcl

report_stage floorplan
write_db $build/floorplan.odb
write_verilog $build/floorplan.v
