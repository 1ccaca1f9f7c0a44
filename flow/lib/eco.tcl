source flow/lib/init.tcl
source flow/lib/clock_tree.tcl

# The stage runs in rounds, each in a session of its own. Buffers that a round adds have no parasitics
# until the next extraction, and the first round on the top left sg13g2_buf_1 cells driving 0.22 pF; each
# later round reads the one before it's database and extraction.
set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
source flow/$level/eco.tcl

# A later round runs only while the last round that ran left a miss (setup or hold below zero at a
# corner, in either mode, or a pin over its slew or capacitance limit), or to apply the level's edits.
proc eco_round_needed {round} {
  global build
  set channel [open $build/reports/eco.timing]
  set text [read $channel]
  close $channel
  set figures {}
  for {set last [expr {$round - 1}]} {$last >= 1 && ![llength $figures]} {incr last -1} {
    set figures [regexp -all -inline -line "^round${last}_end .*$" $text]
  }
  if {![llength $figures]} { error "eco: no figures of an earlier round in $build/reports/eco.timing" }
  foreach line $figures {
    foreach {name value} [lrange $line 3 end] {
      if {[string match *_ns $name] && $value < 0} { return 1 }
    }
    if {[regexp {slew_pins (\d+) capacitance_pins (\d+)} $line -> slews caps] && $slews + $caps > 0} { return 1 }
  }
  return 0
}
if {$eco_round > 1 && !($eco_round == 2 && [llength $eco_edits]) && ![eco_round_needed $eco_round]} {
  puts "eco: round $eco_round not needed, round [expr {$eco_round - 1}] left no miss"
  exit
}
read_db $build/[expr {$eco_round == 1 ? "route" : "eco"}].odb
read_corner_libraries {slow fast}

# Sign-off times the slow corner with 12% more capacitance than extraction gives and the fast corner with
# 12% less, so each corner reads the SPEF with its capacitance unit scaled alike.
proc read_corner_spef {name} {
  global build
  set channel [open $build/$name.spef]
  set text [read $channel]
  close $channel
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set channel [open $build/${name}_$corner.spef w]
    puts -nonewline $channel [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $channel
    read_spef -corner $corner $build/${name}_$corner.spef
  }
}

# Parasitics come from the SPEF that was written beside the database. Extraction in this session would
# rewrite the routed wires with diagonal jogs at pins, which the detailed router then refuses (DRT-1010)
# and, once those nets are rerouted too, breaks thousands of untouched nets (DRT-0206).
read_corner_spef [expr {$eco_round == 1 ? "extracted" : "eco"}]

# The constraints come after the parasitics. The port budgets count from the register nearest the mean
# clock arrival when they are read, and read before the parasitics they named one that arrives 0.3 ns
# before sign-off's on the extracted wires: the stage saw host_ready's path to the host output's clock
# gate at +0.160 ns where sign-off read -0.162 ns.
set ::clock_tree_built 1
read_constraints
set_dont_use $dont_use
routing_layers
source flow/$level/route.tcl
set block [ord::get_db_block]
set displacement [expr {[info exists place_displacement] ? [list -max_displacement $place_displacement] : {}}]


# worst setup and hold at each corner, hold again with the shift mode's constants, slew and capacitance
proc eco_figures {label} {
  global build
  set channel [open $build/reports/eco.timing a]
  foreach scene [sta::scenes] {
    puts $channel [format "%s func %s setup_ns %.3f hold_ns %.3f" $label $scene \
      [expr {[sta::worst_slack_scene $scene max] * 1e9}] [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
  }
  shift_constants 1
  foreach scene [sta::scenes] {
    puts $channel [format "%s shift %s hold_ns %.3f" $label $scene [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
  }
  shift_constants 0
  puts $channel [format "%s slew_pins %d capacitance_pins %d" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  close $channel
}

# The shift mode holds scan_en and test_mode high and, as shift_resets.sdc says, both resets inactive.
proc shift_constants {shift} {
  if {$shift} {
    set_case_analysis 1 [get_ports {scan_en test_mode}]
    read_sdc constraints/shift_resets.sdc
  } else {
    unset_case_analysis [get_ports {rst_n ring_rst_n}]
    set_case_analysis 0 [get_ports {scan_en test_mode}]
  }
}

# every net's pins with their cells' masters and places, to find the nets that the repair touches
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set places {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend places [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        {*}[$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $places]
  }
  return $pins
}

# a buffer for some loads of a net, amid them
proc buffer_pins {cell pins} {
  global eco_buffers
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set x 0
  set y 0
  foreach pin $pins {
    set box [[sta::sta_to_db_pin [get_pins $pin]] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set count [llength $pins]
  set name eco_buffer_[incr eco_buffers]
  insert_buffer -buffer_cell $cell -load_pins $pins -buffer_name $name -net_name ${name}_net \
    -location [list [expr {double($x) / $count / $dbu}] [expr {double($y) / $count / $dbu}]]
}

# The repair here has no wire estimate of its own (EST-0027) and sizes by pins, so a driver whose load is
# mostly routed wire can stay over its capacitance limit through every round: on a trial on the partition
# views of r24, an sram read-data pin drove 0.08 pF against its limit of 0.06 pF after four rounds. Each
# driver still over its limit on the extracted wires gets a buffer beside it that takes all its loads.
proc overloaded_drivers {} {
  sta::redirect_string_begin
  report_check_types -max_capacitance -violators -verbose
  set text [sta::redirect_string_end]
  set names {}
  foreach {line name} [regexp -all -inline -line {^Pin (\S+) [\^v] } $text] { dict set names $name 1 }
  set count [sta::max_capacitance_violation_count]
  if {$count && ![dict size $names]} { error "eco: $count capacitance violations, but none read from the report" }
  return [dict keys $names]
}

proc buffer_overloaded_drivers {cell} {
  global sram_halo
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffered 0
  foreach name [overloaded_drivers] {
    # the report leaves the brackets in instance names unescaped, and the database escapes them
    set slash [string last / $name]
    set inst [$block findInst [regsub -all {([][])} [string range $name 0 [expr {$slash - 1}]] {\\\1}]]
    if {$inst eq "NULL"} { error "eco: no instance for $name" }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} { error "eco: no pin for $name" }
    if {![$iterm isOutputSignal]} { error "eco: $name is over its capacitance limit but drives nothing" }
    set net [$iterm getNet]
    if {[llength [$net getBTerms]]} { puts "eco: $name drives a port and keeps its load"; continue }
    set loads [lmap load [$net getITerms] { if {[$load isInputSignal]} { get_pins [pin_name $load] } else continue }]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[[$inst getMaster] isBlock]} {
      # beside the macro's nearest edge, outside its halo
      set outline [$inst getBBox]
      set offset [expr {round(([info exists sram_halo] ? $sram_halo : 0.0) * $dbu + 2 * $dbu)}]
      set edges [list [expr {$x - [$outline xMin]}] [expr {[$outline xMax] - $x}] [expr {$y - [$outline yMin]}] [expr {[$outline yMax] - $y}]]
      switch [lsearch $edges [tcl::mathfunc::min {*}$edges]] {
        0 { set x [expr {[$outline xMin] - $offset}] }
        1 { set x [expr {[$outline xMax] + $offset}] }
        2 { set y [expr {[$outline yMin] - $offset}] }
        3 { set y [expr {[$outline yMax] + $offset}] }
      }
    }
    set buffer eco${::eco_round}_driver_[incr buffered]
    insert_buffer -buffer_cell $cell -load_pins $loads -buffer_name $buffer -net_name ${buffer}_net \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    puts [format "eco: %s over its capacitance limit, %d loads behind %s" $name [llength $loads] $buffer]
  }
  puts "eco: $buffered drivers over their capacitance limit buffered beside them"
}

# cells other than fill
proc cell_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isFiller]} { incr count }
  }
  return $count
}

if {$eco_round == 1} { file delete $build/reports/eco.timing }
eco_figures round${eco_round}_start
set cells [cell_count]
set pins_before [net_pins]
set masters_before {}
foreach inst [$block getInsts] { dict set masters_before [$inst getName] [[$inst getMaster] getName] }

remove_fillers
global_route -start_incremental

# The clock stage balanced the tree on estimated wires. A level may close its sinks' spread again on the
# routed arrivals in the first round (eco_clock_spread), ahead of the repairs, which then see the new tree.
if {$eco_round == 1 && [info exists eco_clock_spread]} {
  lassign [eco_clock_reference] keep floor
  set trims 0
  for {set pass 0} {$pass < $eco_clock_passes} {incr pass} {
    set added [trim_early_sinks slow $eco_clock_spread $eco_clock_step $eco_clock_buffer $keep $floor]
    if {!$added} break
    incr trims $added
  }
  puts "eco: $trims clock trim buffers on the routed arrivals"
}

# A buffer that a round adds has no wire until the round after, so the repairs size it against its pins
# alone; a level may bar the smallest buffers from them (eco_repair_dont_use).
set repair_dont_use [expr {[info exists eco_repair_dont_use] ? $eco_repair_dont_use : {}}]
if {[llength $repair_dont_use]} { set_dont_use $repair_dont_use }

# electrical repair, with the scan ports free as at global route
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]
buffer_overloaded_drivers $eco_driver_buffer

# setup, then hold in each mode
repair_timing -setup -skip_last_gasp -setup_margin $eco_setup_margin
if {[llength $repair_dont_use]} { unset_dont_use $repair_dont_use }
set cells_before [lmap inst [$block getInsts] { $inst getName }]
repair_timing -hold -hold_margin $eco_hold_margin
shift_constants 1
repair_timing -hold -hold_margin $eco_hold_margin
shift_constants 0
hold_figures eco$eco_round $cells_before
if {$eco_round == 2} {
  foreach edit $eco_edits { eval $edit }
}

# Only new and resized cells may move: the others are locked while they are legalised.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  set name [$inst getName]
  if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement {*}$displacement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# wires of the nets whose pins changed or moved, and only those
set touched 0
dict for {name places} [net_pins] {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $places} continue
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr touched
}
puts "eco: $touched nets touched, [expr {[cell_count] - $cells}] cells added"
global_route -end_incremental

# the router passes over the whole level however few nets changed, so a round with none skips it
if {$touched} {
  detailed_route -output_drc $build/reports/eco${eco_round}_drc.rpt -verbose 1
}

# rerouted long nets can break antennas again
set antenna_rounds 3
set antenna_round 0
while {[check_antennas] && [incr antenna_round] <= $antenna_rounds} {
  repair_antennas $antenna_cell -iterations 1 -ratio_margin $antenna_margin
  detailed_route -output_drc $build/reports/eco${eco_round}_drc.rpt -verbose 1
}
check_antennas -report_file $build/reports/eco${eco_round}_antennas.txt
filler_placement $fill_cells
check_placement -verbose
global_connect

write_db $build/eco.odb

extract_corners {slow fast} eco
read_corner_spef eco
eco_figures round${eco_round}_end
report_stage eco$eco_round
report_hold eco$eco_round
