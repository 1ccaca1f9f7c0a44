source flow/lib/paths.tcl
set mode func
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set_thread_count $threads
file mkdir $build/reports

proc read_libraries {{corner slow}} {
  global blocks build
  foreach lib [corner_libs $corner] { read_liberty $lib }
  foreach block $blocks { read_liberty build/$block/${block}_$corner.lib }
}

# the kit's and the partitions' views, each under its corner, for stages that repair at both
proc read_corner_libraries {corners} {
  global blocks
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [corner_libs $corner] { read_liberty -corner $corner $lib }
    foreach block $blocks { read_liberty -corner $corner build/$block/${block}_$corner.lib }
  }
}

proc read_netlist {} {
  global tech_lef cell_lef sram_lef blocks top build
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $sram_lef
  foreach block $blocks { read_lef build/$block/$block.lef }
  read_libraries
  read_verilog $build/synth.v
  link_design $top
}

proc read_stage {stage} {
  global build
  read_db $build/$stage.odb
  read_libraries
}

proc read_constraints {} {
  global level platform_dir
  read_sdc constraints/$level.sdc
  source $platform_dir/setRC.tcl
  via_resistance
}

# The platform's settings give each via a tenth of the resistance in the technology LEF, and they are kept in
# the database, where extraction reads them. The partition's clock insertion came out 1.2 ns under its
# sign-off figure that way, so every via gets the LEF's value again.
proc via_resistance {} {
  global tech_lef
  set channel [open $tech_lef]
  set layer ""
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} { set layer $name; set cut 0 }
    if {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} { set cut 1 }
    if {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
      set tech_layer [[ord::get_db_tech] findLayer $layer]
      if {$tech_layer ne "NULL" && $layer ne "Cont"} {
        $tech_layer setResistance $ohms
        set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
      }
      set layer ""
    }
  }
  close $channel
}

# one extraction read for each corner, since a single read leaves the other corner without wires; the
# route stage's file keeps the default name, which the eco stage reads
proc extract_corners {corners {name extracted}} {
  global build platform_dir
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
  write_spef $build/$name.spef
  foreach corner $corners { read_spef -corner $corner $build/$name.spef }
}

proc routing_layers {} {
  global min_routing_layer max_routing_layer
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4-$max_routing_layer 0.15
}

# worst slack, total negative slack and utilization, kept for the run table
proc report_stage {stage} {
  global build
  set report $build/reports/$stage.txt
  set worst [sta::worst_slack_cmd max]
  set total [sta::total_negative_slack_cmd max]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
  }
  set cell_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {![$master isBlock] && ![$master isFiller]} {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  set utilization [expr {100.0 * $cell_area / $row_area}]
  set figures [format "stage %s worst_slack_ns %.3f tns_ns %.2f cells %d cell_area_um2 %.0f utilization_pct %.1f" \
    $stage [expr {$worst * 1e9}] [expr {$total * 1e9}] $cells $cell_area $utilization]
  set channel [open $build/reports/$stage.figures w]
  puts $channel $figures
  close $channel
  puts $figures
  set channel [open $report w]
  puts $channel "$figures\n"
  close $channel
  tee -file $report -append -quiet {report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout}}
  tee -file $report -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  tee -file $report -append -quiet {report_design_area}
}
