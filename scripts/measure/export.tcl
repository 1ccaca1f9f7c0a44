read_db $::env(MEASURE_ODB)
set block [ord::get_db_block]

set fillers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isFiller]} { lappend fillers [$master getName] }
  }
}

# A placed database still has ties named like their nets, and a parasitic reader takes such a net's
# nodes for pins of the tie. The final stage renames those nets, so the same is done here.
if {[info exists ::env(MEASURE_ESTIMATE)] && $::env(MEASURE_ESTIMATE) ne ""} {
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} { $net rename "[$net getName]_net" }
  }
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(MEASURE_ESTIMATE)
}

# A net that carries a port's name without reaching the port (the tie behind each scan_out) would be
# written as a second driver of that port.
foreach net [$block getNets] {
  set port [$block findBTerm [$net getName]]
  if {$port ne "NULL" && [$port getNet] ne $net} { $net rename "[$net getName]_net" }
}

write_verilog -remove_cells $fillers $::env(MEASURE_NETLIST)
