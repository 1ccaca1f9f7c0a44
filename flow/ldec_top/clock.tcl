# the stage reads the kit's libraries at each corner; the partition's views are added here
foreach corner {slow fast} {
  foreach view $blocks { read_liberty -corner $corner build/$view/${view}_$corner.lib }
}

# tree builder settings for the top's own sinks; the kit's fanout limit of 8 binds the leaves as well
set cts_buffers {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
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

# the top's own sinks are delayed to the partition pins' arrival plus the partition's insertion
set partition_clock build/ldec_group/reports/final.clock
set delay_buffer sg13g2_buf_2

# ties on sram pins, one each
set sram_tie_fanout 1

# hold repair
set hold_margin 0.05

# spread of the top's own sinks closed from below
set clock_spread 0.12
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

# mean arrival of clk at the partition clock pins and at the top's own sinks; the partition pins are no
# register clock pins, so their arrival is read at the pin itself
proc clock_means {corner} {
  global blocks
  set own {}
  dict for {pin times} [dict get [::clock_arrival::latencies] clk] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] getName] ni $blocks} { lappend own [expr {[dict get $times $corner] * 1e9}] }
  }
  set partitions {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $blocks} continue
    set vertex [lindex [[get_pins [$inst getName]/clk] vertices] 0]
    set times [::clock_arrival::at_vertex $vertex rise 1]
    if {![dict exists $times clk $corner]} { error "clock: no arrival at [$inst getName]/clk" }
    lappend partitions [expr {[dict get $times clk $corner] * 1e9}]
  }
  if {[llength $partitions] != 4 || ![llength $own]} { error "clock: arrivals at [llength $partitions] partition pins" }
  return [list [expr {[tcl::mathop::+ {*}$partitions] / 4.0}] [tcl::mathfunc::min {*}$partitions] \
    [tcl::mathfunc::max {*}$partitions] [expr {[tcl::mathop::+ {*}$own] / [llength $own]}]]
}

# The clk pin at the north-west feeds a placed trunk along the north strip to a tap above the middle of
# the partition row. Beside the tap stand two roots: one drives a buffer above each pair of partitions, each
# with the two clock pins at equal distance, and one the tree of the top's own flops and srams, which the
# builder makes. Delay cells go ahead of the earlier root, on a short net.
proc build_clock_tree {} {
  global blocks trunk_buffer trunk_step trunk_height delay_buffer
  global cts_root_buffer cts_buffers cts_cluster_size cts_cluster_diameter cts_buffer_distance
  global cts_macro_cluster_size cts_macro_cluster_diameter max_fanout place_displacement
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set clock_net [[$block findBTerm clk] getNet]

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

  set own_net [[$root findITerm X] getNet]
  foreach iterm $own_pins { $iterm connect $own_net }
  puts [format "clock: trunk of %d buffers to the tap at x %.1f um, partition pins at %s um" $index $tap_x \
    [join [lmap value $pin_x { format %.1f $value }] ", "]]

  # the builder makes the trees below the own root, the clock gates and ring_clk
  set nets [list [$own_net getName] [[[$block findBTerm ring_clk] getNet] getName]]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} { lappend nets [[[$inst findITerm GCLK] getNet] getName] }
  }
  clock_tree_synthesis -clk_nets [join $nets " "] -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
    -macro_clustering_size $cts_macro_cluster_size -macro_clustering_max_diameter $cts_macro_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance -repair_clock_nets -dont_use_dummy_load -apply_ndr none
  split_clock_fanout $max_fanout $cts_root_buffer
  detailed_placement -max_displacement $place_displacement
  estimate_parasitics -placement
  clock_figures clock_built {slow}

  # own sinks balanced to the partition pins' arrival plus the partition's insertion
  set insertion [partition_insertion slow]
  set delays 0
  while {1} {
    estimate_parasitics -placement
    lassign [clock_means slow] partition earliest latest own
    set target [expr {$partition + $insertion}]
    puts [format "clock: partition pins %.3f ns (%.3f to %.3f), own sinks %.3f ns, target %.3f ns" \
      $partition $earliest $latest $own $target]
    if {abs($own - $target) <= 0.06 || $delays >= 60} break
    set later [expr {$own < $target ? $root : $partition_root}]
    lassign [$later getLocation] x y
    set name clock_delay_[incr delays]
    insert_buffer -buffer_cell $delay_buffer -load_pins [get_pins [$later getName]/A] -buffer_name $name \
      -net_name ${name}_net -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 4.0}]]
  }
  puts "clock: $delays delay buffers"
  block_diodes
  detailed_placement -max_displacement $place_displacement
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
