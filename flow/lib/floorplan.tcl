source flow/lib/init.tcl
source flow/lib/scan.tcl
read_netlist
read_constraints
set_dont_use $dont_use

# scan flops and chains in name order; the grid must not exist yet, or scan_replace fails
scan_replace
scan_stitch name

# one tie cell for each load, so that every tie is placed beside its pin
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

source flow/$level/floorplan.tcl

report_stage floorplan
write_db $build/floorplan.odb
write_verilog $build/floorplan.v
