source flow/lib/init.tcl
read_db $build/final.odb
read_libraries
set ::clock_tree_built 1
read_constraints
file mkdir $build/handoff

# netlist, parasitics of the nominal extraction and the constraints as the block is timed
write_verilog $build/handoff/$top.v
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $build/handoff/$top.spef
write_sdc -no_timestamp $build/handoff/$top.sdc
