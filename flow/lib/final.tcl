source flow/lib/init.tcl
source flow/lib/clock_tree.tcl
read_db $build/route.odb
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [corner_libs $corner] { read_liberty -corner $corner $lib }
}
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]

# The placement stage's ties share their names with their nets, which a Verilog reader refuses, and the
# input diodes carry their port's bus index, which the parasitics no longer match to the netlist.
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} { $net rename "[$net getName]_net" }
}
set diodes 0
foreach inst [$block getInsts] {
  if {[string match *_diode [$inst getName]]} { $inst rename "input_diode_[incr diodes]" }
}

write_db $build/final.odb
write_def $build/final.def

extract_corners {slow fast}
report_stage final
report_hold final
clock_figures final {slow fast}
