source flow/lib/init.tcl
set corner $::env(CORNER)
read_db $build/detail_place.odb
read_libraries $corner

# a view holds one corner, or the fast view gets the slow clock-to-output
set timing_views 1
read_constraints
estimate_parasitics -placement
write_timing_model -library_name ${level}_$corner -cell_name $top $build/${level}_$corner.lib
write_abstract_lef -bloat_occupied_layers $build/$level.lef
