source flow/lib/init.tcl
set corner $::env(CORNER)
set views_from $::env(VIEWS_FROM)
read_db $build/$views_from.odb
read_libraries $corner

# a view holds one corner, or the fast view gets the slow clock-to-output
set timing_views 1
if {$views_from eq "final"} {
  set ::clock_tree_built 1
  read_constraints
  # The timer sees extracted wires only once they are read back. Without that, the views gave the
  # partition's outputs 0.8 ns too early and its flops 0.9 ns less clock insertion than its sign-off.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
  write_spef $build/abstract_$corner.spef
  read_spef $build/abstract_$corner.spef
} else {
  read_constraints
  estimate_parasitics -placement
}
write_timing_model -library_name ${level}_$corner -cell_name $top $build/${level}_$corner.lib
write_abstract_lef -bloat_occupied_layers $build/$level.lef
