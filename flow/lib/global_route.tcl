source flow/lib/init.tcl
read_db $build/clock.odb
read_corner_libraries {slow fast}
set ::clock_tree_built 1
read_constraints
set_dont_use $dont_use
routing_layers
source flow/$level/route.tcl
set displacement [expr {[info exists place_displacement] ? [list -max_displacement $place_displacement] : {}}]

# The level above sees no antenna area behind these pins in the abstract, so each input gets a diode
# beside its pin here. A net kept from buffers at placement runs straight to a partition's pin, whose
# own diode serves it.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster $antenna_cell]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {[[$bterm getNet] isDoNotTouch]} continue
  set cell [odb::dbInst_create $block $diode "[$bterm getName]_diode"]
  [$cell findITerm $antenna_pin] connect [$bterm getNet]
  set box [$bterm getBBox]
  $cell setLocation [$box xMin] [$box yMin]
  $cell setPlacementStatus PLACED
}
detailed_placement {*}$displacement
global_connect

# The global router blocks the layer above a macro's obstructions too. Over the top's srams that is
# Metal5, the only layer that crosses them, which the detailed router can use. The srams count as covers
# while the router builds its grid, which keeps their own Metal1 to Metal4 blocked.
set covers [expr {[info exists route_srams_as_covers] && $route_srams_as_covers}]
set sram_master [[ord::get_db] findMaster $sram]
if {$covers} { $sram_master setType COVER }
if {[info exists clock_nets_first] && $clock_nets_first} {

  # The router gives clock nets no precedence, and in a crowded gap a 1 mm feeder of the block buffer went
  # 4 mm round a partition. The clock nets are therefore routed alone first, and the other nets around
  # them in an incremental pass. The router skips nets it was not given at the start, so those nets are
  # taken out and made again rather than hidden.
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
  }
  set saved {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial]} continue
    set ports [lmap bterm [$net getBTerms] { $bterm getName }]
    if {[llength $ports] && [lindex $ports 0] in $clock_ports} continue
    set pins [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
    lappend saved [list [$net getName] [$net getSigType] [$net isDoNotTouch] $pins $ports]
    $net setDoNotTouch 0
    foreach bterm [$net getBTerms] { $bterm disconnect }
    odb::dbNet_destroy $net
  }
  global_route -congestion_iterations 50 -verbose
  global_route -start_incremental
  foreach entry $saved {
    lassign $entry name type keep pins ports
    set net [odb::dbNet_create $block $name]
    $net setSigType $type
    foreach pin $pins { [[$block findInst [lindex $pin 0]] findITerm [lindex $pin 1]] connect $net }
    foreach port $ports { [$block findBTerm $port] connect $net }
    $net setDoNotTouch $keep
  }
  puts "global route: [llength $saved] nets routed after the clock nets"
  global_route -end_incremental -congestion_report_file $build/reports/congestion.rpt -verbose
} else {
  global_route -congestion_report_file $build/reports/congestion.rpt -congestion_iterations 50 -verbose
}
if {$covers} { $sram_master setType BLOCK }
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_stage global_route_initial

# repair on global-route parasitics at both corners, cells legal and their nets rerouted after each step;
# scan_en and test_mode leave case analysis for the electrical repair, which skips nets held constant; a
# level can give slew a margin of its own
set repair_slew_margin [expr {[info exists slew_margin] ? $slew_margin : $repair_margin}]
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]
global_route -start_incremental
detailed_placement {*}$displacement
global_route -end_incremental
estimate_parasitics -global_routing
repair_timing -setup -skip_last_gasp {*}[expr {[info exists setup_margin] ? [list -setup_margin $setup_margin] : {}}]
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement {*}$displacement
global_route -end_incremental
estimate_parasitics -global_routing

# hold delay cells drive the routes they were put on, so their loads are repaired again
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]
global_route -start_incremental
detailed_placement {*}$displacement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage global_route_repaired

# antennas, then fill ahead of the detailed router; a level can leave its antennas to the rounds after
# detailed routing
set antenna_iterations [expr {[info exists antenna_iterations] ? $antenna_iterations : 5}]
if {$antenna_iterations > 0} {
  repair_antennas $antenna_cell -iterations $antenna_iterations -ratio_margin $antenna_margin
  check_placement -verbose
}
check_antennas -report_file $build/reports/global_route_antennas.txt
filler_placement $fill_cells
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_stage global_route
write_db $build/global_route.odb
