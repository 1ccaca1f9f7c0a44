# Clock wires are estimated with Metal4's resistance and capacitance. The feeders run a millimetre on Metal4
# and Metal5, and with the platform's clock value the bank's regions came out up to 0.5 ns earlier once
# routed, 1.17 ns apart in all. On the routed top, Metal4's values put every region within 0.08 ns of the
# extracted arrival, and the partition pins within 0.05 ns.
set_wire_rc -clock -layer Metal4

# tree builder settings for the top's own sinks; the kit's fanout limit of 8 binds the leaves as well
set cts_buffers {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
set cts_root_buffer sg13g2_buf_16
set cts_cluster_size 8
set cts_cluster_diameter 50
set cts_buffer_distance 400
set cts_macro_cluster_size 8
set cts_macro_cluster_diameter 300
set max_fanout 8

# trunk and split
set trunk_buffer sg13g2_buf_16
set trunk_step 600.0
set trunk_height 20.0

# the top's own sinks in regions along the die, each with its own root and delay
set clock_regions 12
set delay_step 0.09

# clock loads this far from their leaf get a buffer of their own; in clk's tree 150 um took 458 buffers
# and 0.36 ns of insertion, while the loads over the slew limit stood 1.0 to 1.4 mm from their leaf
set ring_leaf_reach 150.0
set leaf_reach 600.0
set leaf_diameter 60.0
set leaf_buffer sg13g2_buf_8

# registers behind one clock gate, at most
set gate_fanout 64

# the top's own sinks are delayed to the partition pins' arrival plus the partition's insertion
set partition_clock build/ldec_group/reports/final.clock
set delay_buffer sg13g2_buf_2

# ties on sram pins, one each
set sram_tie_fanout 1

# hold repair
set hold_margin 0.05

# capture registers of an sram's read data clocked at least this long after the sram
set read_capture_lag 0.05

# Spread of the top's own sinks closed from below. The gatherers' row registers and the host output's
# entries each span about 1 mm behind one clock gate, and their latest sinks stand 0.6 ns after the rest of
# their region; closing further would lift the whole top above the insertion limit.
set clock_spread 0.60
set clock_trim_step 0.10
set clock_trim_buffer sg13g2_buf_2

proc clock_cell {name master x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  return $inst
}

proc partition_insertion {corner} {
  global partition_clock
  set channel [open $partition_clock]
  set text [read $channel]
  close $channel
  if {![regexp "$corner insertion_ns (\[0-9.\]+)" $text -> value]} { error "clock: no $corner insertion in $partition_clock" }
  return $value
}

# mean arrival of clk at the partition clock pins; they are no register clock pins, so their arrival is
# read at the pin itself
proc partition_arrival {corner} {
  global blocks
  sta::worst_slack_cmd max
  set partitions {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $blocks} continue
    set vertex [lindex [[get_pins [$inst getName]/clk] vertices] 0]
    set times [::clock_arrival::at_vertex $vertex rise 1]
    if {![dict exists $times clk $corner]} { error "clock: no arrival at [$inst getName]/clk" }
    lappend partitions [expr {[dict get $times clk $corner] * 1e9}]
  }
  if {[llength $partitions] != 4} { error "clock: arrivals at [llength $partitions] partition pins" }
  return [list [expr {[tcl::mathop::+ {*}$partitions] / 4.0}] [tcl::mathfunc::min {*}$partitions] \
    [tcl::mathfunc::max {*}$partitions]]
}

# mean and latest arrival of clk at the top's own sinks, by the region root above each
proc region_arrivals {corner} {
  global blocks
  set times {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] getName] in $blocks} continue
    set region ""
    foreach cell [clock_drivers $iterm] {
      if {[regexp {^(?:clone_\d+_)?clock_region_(\d+_\d+)$} [$cell getName] -> region]} break
    }
    if {$region eq ""} {
      error "clock: [pin_name $iterm] hangs below no region root, but [lmap cell [clock_drivers $iterm] { $cell getName }]"
    }
    dict lappend times $region [expr {[dict get $corners $corner] * 1e9}]
  }
  return [dict map {region values} $times {
    list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]
  }]
}

# delay cells ahead of each root that is later than it should be by most of a cell's delay
set clock_delays 0
proc delay_roots {gaps} {
  global delay_buffer delay_step
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set inserted 0
  foreach {cell gap} $gaps {
    lassign [$cell getLocation] x y

    # The tree builder can clone a root, and the clones take the same delay. A clone can hang on a net of
    # its own, so each input net gets its own delay cells.
    set roots [list $cell]
    for {set clone 1} {[[ord::get_db_block] findInst clone_${clone}_[$cell getName]] ne "NULL"} {incr clone} {
      lappend roots [[ord::get_db_block] findInst clone_${clone}_[$cell getName]]
    }
    set by_net {}
    foreach root $roots { dict lappend by_net [[[$root findITerm A] getNet] getName] $root }
    set cells [expr {$gap > 2 * $delay_step ? int(0.8 * $gap / $delay_step) : int($gap / $delay_step + 0.25)}]
    dict for {net_name group} $by_net {
      for {set count 0} {$count < $cells} {incr count} {
        set name clock_delay_[incr ::clock_delays]
        insert_buffer -buffer_cell $delay_buffer -load_pins [lmap root $group { get_pins [$root getName]/A }] \
          -buffer_name $name -net_name ${name}_net -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 4.0}]]
        incr inserted
      }
    }
  }
  return $inserted
}

# The clk pin at the north-west feeds a placed trunk along the north strip to a tap above the middle of
# the partition row. Beside the tap stand two roots: one drives a buffer above each pair of partitions, each
# with the two clock pins at equal distance, and one the tree of the top's own flops and srams, which the
# builder makes. Delay cells go ahead of the earlier root, on a short net.
proc build_clock_tree {} {
  global blocks trunk_buffer trunk_step trunk_height delay_buffer
  global cts_root_buffer cts_buffers cts_cluster_size cts_cluster_diameter cts_buffer_distance
  global cts_macro_cluster_size cts_macro_cluster_diameter max_fanout place_displacement clock_regions delay_step
  global read_capture_lag clock_spread clock_trim_step clock_trim_buffer gate_fanout ring_leaf_reach leaf_reach leaf_diameter leaf_buffer
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set clock_net [[$block findBTerm clk] getNet]

  # A clock gate whose registers spread over the strip or the bank is cloned, one gate for each group of
  # at most gate_fanout registers in 100 um columns, and each gate stands amid its group. The gatherers'
  # row registers and the host output's entries each spanned about 1 mm behind one gate, 0.6 ns after
  # the rest of their region.
  set clones 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set loads {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [[$iterm getInst] getLocation] x y
      set column [expr {int($x / (100.0 * $dbu))}]
      lappend loads [list $column [expr {$column % 2 ? -$y : $y}] $iterm]
    }
    set loads [lsort -integer -index 0 [lsort -integer -index 1 $loads]]
    set groups [expr {int(ceil([llength $loads] / double($gate_fanout)))}]
    for {set group 0} {$group < $groups} {incr group} {
      set members [lrange $loads [expr {$group * $gate_fanout}] [expr {($group + 1) * $gate_fanout - 1}]]
      if {$group == 0} {
        set gate $inst
      } else {
        set gate [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_clone_$group"]
        foreach pin {CLK GATE SCE} { [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet] }
        set net [odb::dbNet_create $block "[$inst getName]_clone_${group}_gclk"]
        $net setSigType CLOCK
        [$gate findITerm GCLK] connect $net
        foreach member $members {
          set iterm [lindex $member 2]
          $iterm disconnect
          $iterm connect $net
        }
        incr clones
      }
      set x 0.0
      set y 0.0
      foreach member $members {
        lassign [[[lindex $member 2] getInst] getLocation] load_x load_y
        set x [expr {$x + $load_x}]
        set y [expr {$y + $load_y}]
      }
      $gate setLocation [expr {round($x / [llength $members])}] [expr {round($y / [llength $members])}]
      $gate setPlacementStatus PLACED
    }
  }
  puts "clock: $clones clock gates cloned"
  detailed_placement -max_displacement $place_displacement

  set partition_pins {}
  set own_pins {}
  foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] in $blocks} {
      lappend partition_pins [list [lindex [[$iterm getInst] getLocation] 0] $iterm]
    } else {
      lappend own_pins $iterm
    }
  }
  if {[llength $partition_pins] != 4} { error "clock: expected 4 partition clock pins" }
  set partition_pins [lmap pair [lsort -integer -index 0 $partition_pins] { lindex $pair 1 }]
  set pin_x [lmap iterm $partition_pins { set box [$iterm getBBox]; expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu} }]
  set pin_y [expr {[[[lindex $partition_pins 0] getBBox] yMax] / double($dbu)}]
  foreach iterm [$clock_net getITerms] { $iterm disconnect }

  # trunk from the pin down into the strip and east to the tap
  set strip_y [expr {$pin_y + $trunk_height}]
  set tap_x [expr {([lindex $pin_x 1] + [lindex $pin_x 2]) / 2.0}]
  set box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {[[$block getCoreArea] yMax] / double($dbu) - 10.0}]
  set driver_net $clock_net
  set index 0
  while {1} {
    set cell [clock_cell clock_trunk_[incr index] $trunk_buffer $x $y]
    [$cell findITerm A] connect $driver_net
    set driver_net [[$cell findITerm X] getNet]
    if {$y > $strip_y} {
      set y $strip_y
    } elseif {$x < $tap_x} {
      set x [expr {min($tap_x, $x + $trunk_step)}]
    } else {
      break
    }
  }

  # the two roots beside the tap
  set partition_root [clock_cell clock_partition_root $trunk_buffer [expr {$tap_x - 8.0}] $strip_y]
  set root [clock_cell clock_own_root $trunk_buffer [expr {$tap_x + 8.0}] $strip_y]
  [$partition_root findITerm A] connect $driver_net
  [$root findITerm A] connect $driver_net

  # split to the partition pairs, one pitch either side of the tap
  set pitch [expr {[lindex $pin_x 1] - [lindex $pin_x 0]}]
  foreach side {west east} centre [list [expr {$tap_x - $pitch}] [expr {$tap_x + $pitch}]] \
    pins [list [lrange $partition_pins 0 1] [lrange $partition_pins 2 3]] {
    set cell [clock_cell clock_split_$side $trunk_buffer $centre $strip_y]
    [$cell findITerm A] connect [[$partition_root findITerm X] getNet]
    foreach iterm $pins { $iterm connect [[$cell findITerm X] getNet] }
  }

  # The own sinks by region: twelve columns along the die, and in each the north strip, the upper and the
  # lower half of the partition row apart, so that a region of the bank is one channel half. Each region
  # root stands amid its sinks, fed from the own root along the strip and then straight south. A last hop
  # that turned the corner into the gap west of the bank was routed 4.5 mm round the fourth partition. The feeders of the
  # regions near the tap are short, and delay cells make up the difference.
  set core [$block getCoreArea]
  set width [expr {double([$core dx]) / $clock_regions}]
  set middle [expr {([$core yMin] + $pin_y * $dbu) / 2}]
  set regions {}
  foreach iterm $own_pins {
    lassign [[$iterm getInst] getLocation] x y
    set column [expr {min($clock_regions - 1, int(($x - [$core xMin]) / $width))}]
    set row [expr {$y >= $pin_y * $dbu ? 0 : ($y >= $middle ? 1 : 2)}]
    dict lappend regions ${column}_$row $iterm
  }
  set region_roots {}
  dict for {region pins} $regions {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $pins {
      lassign [[$iterm getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set centre_x [expr {$sum_x / [llength $pins] / $dbu}]
    set centre_y [expr {$sum_y / [llength $pins] / $dbu}]
    set driver_net [[$root findITerm X] getNet]
    set x [expr {$tap_x + 8.0}]
    set y $strip_y
    set step 0
    while {abs($centre_x - $x) > 1.0 || abs($centre_y - $y) > $trunk_step} {
      if {abs($centre_x - $x) > 1.0} {
        set x [expr {$x + max(-$trunk_step, min($trunk_step, $centre_x - $x))}]
      } else {
        set y [expr {$y + ($centre_y > $y ? $trunk_step : -$trunk_step)}]
      }
      set cell [clock_cell clock_feed_${region}_[incr step] $trunk_buffer $x $y]
      [$cell findITerm A] connect $driver_net
      set driver_net [[$cell findITerm X] getNet]
    }
    set cell [clock_cell clock_region_$region $trunk_buffer $centre_x $centre_y]
    [$cell findITerm A] connect $driver_net
    foreach iterm $pins { $iterm connect [[$cell findITerm X] getNet] }
    dict set region_roots $region $cell
  }
  puts [format "clock: trunk of %d buffers to the tap at x %.1f um, partition pins at %s um, %d regions" $index \
    $tap_x [join [lmap value $pin_x { format %.1f $value }] ", "] [dict size $region_roots]]

  # the builder makes the trees below the region roots, the clock gates and ring_clk
  set nets [list [[[$block findBTerm ring_clk] getNet] getName]]
  dict for {region cell} $region_roots { lappend nets [[[$cell findITerm X] getNet] getName] }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} { lappend nets [[[$inst findITerm GCLK] getNet] getName] }
  }
  clock_tree_synthesis -clk_nets [join $nets " "] -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
    -macro_clustering_size $cts_macro_cluster_size -macro_clustering_max_diameter $cts_macro_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance -repair_clock_nets -dont_use_dummy_load -apply_ndr none
  split_clock_fanout $max_fanout $cts_root_buffer
  localize_clock_leaves ring_clk $ring_leaf_reach $leaf_diameter $leaf_buffer
  localize_clock_leaves clk $leaf_reach $leaf_diameter $leaf_buffer
  detailed_placement -max_displacement $place_displacement
  estimate_parasitics -placement
  clock_figures clock_built {slow}

  # The regions' latest sinks are balanced to the latest of all, early sinks are then delayed towards it,
  # and the partition pins last, to the mean of the top's own sinks less the partition's insertion. Delay
  # cells go ahead of the earlier roots.
  set insertion [partition_insertion slow]
  estimate_parasitics -placement
  set arrivals [region_arrivals slow]
  puts "clock: regions as built, mean and latest [join [lmap {region times} $arrivals { format %s:%.3f/%.3f $region {*}$times }] " "]"
  set target [tcl::mathfunc::max {*}[lmap {region times} $arrivals { lindex $times 1 }]]
  while {1} {
    set lagging {}
    dict for {region times} $arrivals { lappend lagging [dict get $region_roots $region] [expr {$target - [lindex $times 1]}] }
    if {![delay_roots $lagging]} break
    detailed_placement -max_displacement $place_displacement
    estimate_parasitics -placement
    set arrivals [region_arrivals slow]
  }
  puts "clock: regions, mean and latest [join [lmap {region times} $arrivals { format %s:%.3f/%.3f $region {*}$times }] " "]"
  while {[trim_early_sinks slow $clock_spread $clock_trim_step $clock_trim_buffer]} {
    estimate_parasitics -placement
  }
  detailed_placement -max_displacement $place_displacement

  # an sram clock pin may lead the flip-flops' mean by 0.15 ns at most, for the hold of its inputs
  for {set round 0} {$round < 20} {incr round} {
    estimate_parasitics -placement
    set flops {}
    set early {}
    dict for {iterm time} [sink_arrivals slow] {
      if {[[[$iterm getInst] getMaster] isBlock]} { lappend early $iterm $time } else { lappend flops $time }
    }
    set mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
    set late 0
    foreach {iterm time} $early {
      if {$time >= $mean - 0.15} continue
      lassign [[$iterm getInst] getLocation] x y
      set box [$iterm getBBox]
      set name clock_sram_[incr ::clock_delays]
      insert_buffer -buffer_cell $clock_trim_buffer -load_pins [get_pins [pin_name $iterm]] -buffer_name $name \
        -net_name ${name}_net -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
      incr late
    }
    if {!$late} break
    detailed_placement -max_displacement $place_displacement
  }
  delay_read_captures slow $read_capture_lag $clock_trim_step $clock_trim_buffer
  while {1} {
    estimate_parasitics -placement
    set arrivals [region_arrivals slow]
    set own [expr {[tcl::mathop::+ {*}[lmap {region times} $arrivals { lindex $times 0 }]] / [dict size $arrivals]}]
    lassign [partition_arrival slow] partition earliest latest
    puts [format "clock: partition pins %.3f ns (%.3f to %.3f), with the partition's insertion %.3f, own sinks %.3f ns" \
      $partition $earliest $latest [expr {$partition + $insertion}] $own]
    if {![delay_roots [list $partition_root [expr {$own - $partition - $insertion}]]]} break
    detailed_placement -max_displacement $place_displacement
  }
  puts "clock: $::clock_delays delay cells"
  block_diodes
  sram_diodes
  detailed_placement -max_displacement $place_displacement
}

# An sram's read data reach the host output's capture registers 7.1 ns after its clock at the slow corner,
# which leaves about 0.3 ns at equal clocks, while the paths that the capture registers launch have over
# 4 ns to spare. On the partition views of 1.764 ns the tree clocked one bank's capture registers 0.32 ns
# before its sram, and the repair could not mend the routed -0.132 ns. Capture registers clocked earlier
# than their sram's read clock plus lag get delay cells, one leaf net at a time.
proc read_capture_registers {sram} {
  set registers {}
  set nets {}
  foreach iterm [$sram getITerms] {
    if {[string match B_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
  }
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set clock [$inst findITerm CLK]
      if {$clock ne "NULL"} {
        dict set registers $clock 1
      } elseif {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] { if {[$output isOutputSignal]} { lappend nets [$output getNet] } }
      }
    }
  }
  return [dict keys $registers]
}

proc delay_read_captures {corner lag step buffer} {
  global place_displacement
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set captures {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [$inst findITerm B_CLK] eq "NULL"} continue
    dict set captures $inst [read_capture_registers $inst]
  }
  set inserted 0
  for {set round 0} {$round < 8} {incr round} {
    estimate_parasitics -placement
    set arrivals [sink_arrivals $corner]
    set early {}
    dict for {sram registers} $captures {
      set read [dict get $arrivals [$sram findITerm B_CLK]]
      foreach iterm $registers {
        if {[dict get $arrivals $iterm] + $step / 2 < $read + $lag} { dict lappend early [[$iterm getNet] getName] $iterm }
      }
    }
    if {![dict size $early]} break
    dict for {net iterms} $early {
      set x 0.0
      set y 0.0
      foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] load_x load_y
        set x [expr {$x + double($load_x) / $dbu / [llength $iterms]}]
        set y [expr {$y + double($load_y) / $dbu / [llength $iterms]}]
      }
      set name clock_capture_[incr ::clock_delays]
      insert_buffer -buffer_cell $buffer -load_pins [lmap iterm $iterms { get_pins [pin_name $iterm] }] \
        -buffer_name $name -net_name ${name}_net -location [list $x $y]
      incr inserted
    }
    detailed_placement -max_displacement $place_displacement
  }
  estimate_parasitics -placement
  set arrivals [sink_arrivals $corner]
  set worst 1e9
  dict for {sram registers} $captures {
    set read [dict get $arrivals [$sram findITerm B_CLK]]
    foreach iterm $registers { set worst [expr {min($worst, [dict get $arrivals $iterm] - $read)}] }
  }
  puts [format "read captures: %d delay cells on %d srams' capture registers, the earliest now %.3f ns after its sram" \
    $inserted [dict size $captures] $worst]
}

# The builder hangs the ring port registers at the west edge on leaves amid the ring registers in the north
# strip, up to 1.3 mm away, and their clock pins saw 208 ps of slew at typical against 150. The host
# output's entries behind one gate saw 271 ps the same way. Loads farther than reach from their leaf
# driver get a buffer of their own amid each group of them, below the clock gates too.
proc localize_clock_leaves {port reach diameter buffer} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {$reach * $dbu}]
  set diameter [expr {$diameter * $dbu}]
  set nets [list [[$block findBTerm $port] getNet]]
  set inserted 0
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set driver ""
    set far {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || ![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm X] getNet]
        continue
      }
      if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend nets [[$inst findITerm GCLK] getNet]
      }
      if {$driver eq "" || [[$inst getMaster] isBlock]} continue
      lassign [[$driver getInst] getLocation] driver_x driver_y
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} { lappend far [list $x $y $iterm] }
    }
    set far [lsort -integer -index 1 [lsort -integer -index 0 $far]]
    while {[llength $far]} {
      lassign [lindex $far 0] first_x first_y
      set group {}
      set rest {}
      foreach load $far {
        lassign $load x y
        if {[llength $group] < 8 && abs($x - $first_x) + abs($y - $first_y) <= $diameter} {
          lappend group $load
        } else {
          lappend rest $load
        }
      }
      set far $rest
      set sum_x 0.0
      set sum_y 0.0
      foreach load $group {
        set sum_x [expr {$sum_x + [lindex $load 0]}]
        set sum_y [expr {$sum_y + [lindex $load 1]}]
      }
      set name clock_leaf_[incr inserted]_$port
      insert_buffer -buffer_cell $buffer -load_pins [lmap load $group { get_pins [pin_name [lindex $load 2]] }] \
        -buffer_name $name -net_name ${name}_net \
        -location [list [expr {$sum_x / [llength $group] / $dbu}] [expr {$sum_y / [llength $group] / $dbu}]]
    }
  }
  puts "clock: $inserted leaf buffers beside far $port loads"
}

# The partition's abstract carries no antenna area, so a net across its edge can break the ratio while the
# router's check passes. Each input pin on a partition's north edge gets a diode just outside the halo, and
# so does each gate that a partition output drives. The link pins on the south edge have the port diodes,
# and the ring pins face the channels, which hold no cells.
proc block_diodes {} {
  global blocks sram_halo
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  set offset [expr {round(($sram_halo + 2.0) * $dbu)}]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $blocks} continue
    set outline [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set targets {}
      if {[$iterm isInputSignal]} {
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set distances [list [expr {$x - [$outline xMin]}] [expr {[$outline xMax] - $x}] \
          [expr {$y - [$outline yMin]}] [expr {[$outline yMax] - $y}]]
        if {[lsearch $distances [tcl::mathfunc::min {*}$distances]] == 3} {
          lappend targets [list $x [expr {[$outline yMax] + $offset}]]
        }
      } else {
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} { lappend targets [[$load getInst] getLocation] }
        }
      }
      foreach target $targets {
        set cell [odb::dbInst_create $block $diode "block_diode_[incr count]"]
        [$cell findITerm A] connect $net
        $cell setLocation {*}$target
        $cell setPlacementStatus PLACED
      }
    }
  }
  puts "diodes: $count at partition pins and the gates they drive"
}

# The kit's antenna deck counts a driver that only a higher metal joins, and passes the block buffer's sram
# inputs; the stricter reading of it in the closing notes found nine gates inside the srams at a ratio of
# up to 277.6 against the 220 that may stand (r27), all on routed address, data and clock pins. Each sram
# input that a cell drives gets a diode just outside the halo across the pin's edge; tied pins have none.
proc sram_diodes {} {
  global sram sram_halo
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  set width [$diode getWidth]
  set height [$diode getHeight]
  set offset [expr {round(($sram_halo + 2.0) * $dbu)}]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram} continue
    set outline [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] in {POWER GROUND}} continue
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { set driver [[$other getInst] getMaster] }
      }
      if {$driver eq "" || [string match sg13g2_tie* [$driver getName]]} continue
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set distances [list [expr {$x - [$outline xMin]}] [expr {[$outline xMax] - $x}] \
        [expr {$y - [$outline yMin]}] [expr {[$outline yMax] - $y}]]
      switch [lsearch $distances [tcl::mathfunc::min {*}$distances]] {
        0 { set target [list [expr {[$outline xMin] - $offset - $width}] [expr {$y - $height / 2}]] }
        1 { set target [list [expr {[$outline xMax] + $offset}] [expr {$y - $height / 2}]] }
        2 { set target [list [expr {$x - $width / 2}] [expr {[$outline yMin] - $offset - $height}]] }
        3 { set target [list [expr {$x - $width / 2}] [expr {[$outline yMax] + $offset}]] }
      }
      set cell [odb::dbInst_create $block $diode "sram_diode_[incr count]"]
      [$cell findITerm A] connect $net
      $cell setLocation {*}$target
      $cell setPlacementStatus PLACED
    }
  }
  puts "diodes: $count at the srams' driven inputs"
}
