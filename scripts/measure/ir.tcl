set level $::env(MEASURE_LEVEL)
set odb $::env(MEASURE_ODB)
source flow/$level/setup.tcl
set_thread_count [expr {[info exists ::env(MEASURE_THREADS)] ? $::env(MEASURE_THREADS) : 4}]
if {$odb eq "" || ![file isfile $odb]} { error "measure: database '$odb' is missing" }
read_db $odb
set block [ord::get_db_block]
if {[$block getName] ne $level} { error "measure: $odb holds [$block getName], not $level" }

# power at the typical corner, whose 1.2 V is the reference of the drop limit, with the cells' Liberty
# that the flow and sign-off read
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib
if {[llength $blocks]} { read_liberty $::env(GROUP_LIB) }
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
tee -variable sdc_log -quiet [list read_sdc constraints/$level.sdc]
if {[regexp -line {^\[?(WARNING|ERROR).*$} $sdc_log line]} { error "measure: constraints/$level.sdc: $line" }
set_propagated_clock [all_clocks]

# parasitics from sign-off, or before routing from placement when asked for
if {$::env(TOP_PARASITICS) ni {extracted placement}} { error "measure: TOP_PARASITICS is extracted or placement" }
if {$level eq "ldec_top" && $::env(TOP_PARASITICS) eq "placement"} {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  puts "top parasitics: placement estimate of $odb, not extracted"
} else {
  set signoff [expr {$level eq "ldec_top" ? $::env(TOP_SIGNOFF) : $::env(GROUP_SIGNOFF)}]
  set spef $signoff/parasitics/typ_1p20V_25C.spef
  if {![file isfile $spef] || [file size $spef] == 0} { error "measure: parasitics '$spef' are missing or empty" }
  if {[catch {tee -variable spef_log -quiet [list read_spef $spef]} message]} { error "measure: $spef: $message" }
  if {[regexp -line {^\[?(WARNING|ERROR).*$} $spef_log line]} { error "measure: $spef: $line" }
}

# the level's supply pins, on its pin layer, are the sources
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "measure: $odb has no net $name" }
  set pins 0
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq $supply_pin_layer} { incr pins }
      }
    }
  }
  if {!$pins} { error "measure: $name has no supply pin on $supply_pin_layer" }
  puts "sources: $name $pins pins on $supply_pin_layer"
}

# A partition is a macro here, with no power of its own in its timing view: each copy draws what the
# partition's own analysis found.
set power [lindex [sta::design_power [sta::cmd_scene]] 3]
if {[llength $blocks]} {
  set group_report $::env(GROUP_IR_REPORT)
  if {![file isfile $group_report]} { error "measure: partition figures '$group_report' are missing" }
  set channel [open $group_report]
  set text [read $channel]
  close $channel
  if {![regexp -line {^ir ldec_group power_w (\S+)} $text -> group_power]} { error "measure: no partition power in $group_report" }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $blocks} {
      set_pdnsim_inst_power -inst [$inst getName] -power $group_power
      set power [expr {$power + $group_power}]
    }
  }
}

set figures [list [format "ir %s power_w %.4f" $level $power]]
set failed 0
set limit [expr {0.015 * 1.2}]
set_pdnsim_net_voltage -net VDD -voltage 1.2
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach name {VDD VSS} {
  tee -variable log [list analyze_power_grid -net $name -voltage_file $::env(MEASURE_WORK)/ir_${level}_$name.csv]
  if {![regexp {Worstcase IR drop: *(\S+) V} $log -> worst] || ![regexp {Average IR drop *: *(\S+) V} $log -> average] ||
      ![regexp {Total power *: *(\S+) W} $log -> analysed]} {
    error "measure: no drop figures for $name"
  }
  if {abs($analysed - $power) > 0.01 * $power} {
    error "measure: the analysis of $name drew $analysed W, not the $power W found"
  }
  set verdict [expr {$worst <= $limit ? "met" : "MISSED"}]
  if {$verdict eq "MISSED"} { set failed 1 }
  lappend figures [format "ir %s %s worst_mv %.2f average_mv %.2f worst_pct %.3f, at most 1.5: %s" \
    $level $name [expr {$worst * 1e3}] [expr {$average * 1e3}] [expr {100.0 * $worst / 1.2}] $verdict]
}

set channel [open $::env(MEASURE_REPORT) w]
puts $channel [join $figures "\n"]
close $channel
puts [join $figures "\n"]
exit $failed
