source flow/lib/init.tcl
read_db $build/final.odb
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [corner_libs $corner] { read_liberty -corner $corner $lib }
}
set ::clock_tree_built 1
read_constraints
set_dont_use $dont_use
routing_layers
source flow/$level/route.tcl
source flow/$level/eco.tcl
set block [ord::get_db_block]

# every net's pins and their places, to find the nets that an edit touches
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    set places {}
    foreach iterm [$net getITerms] {
      lappend places "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] [[$iterm getInst] getLocation]"
    }
    dict set pins [$net getName] [lsort $places]
  }
  return $pins
}

# A diode beside one gate of a net that sign-off's antenna check reads over the ratio while the router's
# check passes it.
proc antenna_diode {net_name inst_name pin} {
  global antenna_cell antenna_pin
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set inst [$block findInst $inst_name]
  if {$net eq "NULL" || $inst eq "NULL"} { error "eco: no net $net_name or instance $inst_name" }
  if {[[$inst findITerm $pin] getNet] ne $net} { error "eco: $inst_name/$pin is not on $net_name" }
  set diode [odb::dbInst_create $block [[ord::get_db] findMaster $antenna_cell] "eco_diode_$inst_name"]
  [$diode findITerm $antenna_pin] connect $net
  $diode setLocation {*}[$inst getLocation]
  $diode setPlacementStatus PLACED
}

# Slew, capacitance and antennas are repaired on the routed database with extracted parasitics. Some
# nets into the sram channel route far longer than global routing foresaw, so their drivers broke the
# limits that the repair at global route had met with margin.
extract_corners {slow fast}
set before [net_pins]
remove_fillers
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $eco_margin -cap_margin $eco_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]
foreach edit $eco_edits { eval $edit }
detailed_placement

set touched 0
dict for {name places} [net_pins] {
  if {[dict exists $before $name] && [dict get $before $name] eq $places} continue
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  incr touched
}
puts "eco: $touched nets touched"

# The router cannot read back the short diagonal jogs that it left at the block's pins and at the macros'
# pins (DRT-1010), so those nets are routed again too.
set pin_nets {}
foreach bterm [$block getBTerms] { lappend pin_nets [$bterm getNet] }
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] { lappend pin_nets [$iterm getNet] }
  }
}
foreach net [lsort -unique $pin_nets] {
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental

detailed_route -output_drc $build/reports/eco_drc.rpt -verbose 1
if {[check_antennas]} {
  repair_antennas $antenna_cell -iterations 1 -ratio_margin $antenna_margin
  detailed_route -output_drc $build/reports/eco_drc.rpt -verbose 1
}
check_antennas -report_file $build/reports/eco_antennas.txt
filler_placement $fill_cells
check_placement -verbose
global_connect

write_db $build/eco.odb
write_def $build/eco.def
extract_corners {slow fast}
report_stage eco
