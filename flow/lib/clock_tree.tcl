# arrival in ns of every sink of clk (flops and sram clock pins) at one corner, by database pin
# arrival in ns of every sink of clk (flops and sram clock pins) at one corner, by database pin; the
# clock pins of hardened partitions are left out, since their flops lie behind the partition's own tree
proc sink_arrivals {corner} {
  global blocks
  set arrivals {}
  dict for {pin times} [dict get [::clock_arrival::latencies] clk] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] getName] in $blocks} continue
    dict set arrivals $iterm [expr {[dict get $times $corner] * 1e9}]
  }
  return $arrivals
}

# the cells that drive a sink's clock, nearest the sink first
proc clock_drivers {iterm} {
  set drivers {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver [$pin getInst] }
    }
    if {$driver eq ""} break
    lappend drivers $driver
    set input [$driver findITerm A]
    if {$input eq "NULL"} { set input [$driver findITerm CLK] }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return $drivers
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Delays early sinks by one buffer ahead of the highest tree cell whose sinks all stay under the latest
# arrival, or ahead of the sink itself. The tree builder balances gated branches coarsely, so the spread
# is closed here from below.
# A caller may name cells that are never delayed (keep), a latest arrival that stands for sinks out of
# sight, such as the flops inside hardened partitions (floor), and a number of latest sinks that are left
# out of the target (outliers).
set clock_trims 0
proc trim_early_sinks {corner spread step buffer {keep {}} {floor 0.0} {outliers 0}} {
  set arrivals [sink_arrivals $corner]
  set latest [tcl::mathfunc::max $floor [lindex [lsort -real [dict values $arrivals]] end-$outliers]]
  set lower [expr {$latest - $spread}]
  set latest_below {}
  set drivers {}
  dict for {iterm time} $arrivals {
    dict set drivers $iterm [clock_drivers $iterm]
    foreach cell [dict get $drivers $iterm] {
      if {![dict exists $latest_below $cell] || [dict get $latest_below $cell] < $time} { dict set latest_below $cell $time }
    }
  }
  set chosen {}
  dict for {iterm time} $arrivals {
    if {$time >= $lower} continue
    set target $iterm
    foreach cell [lreverse [dict get $drivers $iterm]] {
      if {[dict exists $keep $cell]} continue
      if {[dict exists $chosen $cell]} { set target ""; break }
      if {[dict get $latest_below $cell] + $step <= $latest} { set target $cell; break }
    }
    if {$target eq "" || $time + $step > $latest} continue
    dict set chosen $target 1
  }
  foreach target [dict keys $chosen] {
    if {[string match *dbITerm* $target]} {
      set pin $target
    } else {
      set pin [$target findITerm A]
      if {$pin eq "NULL"} { set pin [$target findITerm CLK] }
    }
    lassign [[$pin getInst] getLocation] x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set name clock_trim_[incr ::clock_trims]
    insert_buffer -buffer_cell $buffer -load_pins [get_pins [pin_name $pin]] -buffer_name $name -net_name ${name}_net \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  puts [format "trim: latest %.3f ns, %d sinks before %.3f ns, %d buffers" $latest \
    [llength [lmap time [dict values $arrivals] { if {$time < $lower} { set time } else continue }]] $lower [dict size $chosen]]
  return [dict size $chosen]
}

# Splits the loads of every clock cell that drives more than the fanout limit among new buffers, one per
# group of nearby loads. With a long buffer distance the builder lets the root of a small tree drive all
# of its clusters.
set clock_splits 0
proc split_clock_fanout {limit buffer} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set drivers {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set loads {}
    set driven 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driven 1 } else { lappend loads $iterm }
    }
    if {$driven && [llength $loads] > $limit} { lappend drivers $net $loads }
  }
  foreach {net loads} $drivers {
    set groups [expr {int(ceil([llength $loads] / double($limit)))}]
    set size [expr {int(ceil([llength $loads] / double($groups)))}]
    set sorted [lsort -real -index 0 [lmap iterm $loads { list [lindex [[$iterm getInst] getLocation] 0] $iterm }]]
    for {set first 0} {$first < [llength $sorted]} {incr first $size} {
      set group [lmap entry [lrange $sorted $first [expr {$first + $size - 1}]] { lindex $entry 1 }]
      set x 0.0
      set y 0.0
      foreach iterm $group {
        lassign [[$iterm getInst] getLocation] load_x load_y
        set x [expr {$x + $load_x}]
        set y [expr {$y + $load_y}]
      }
      set name clock_split_[incr ::clock_splits]
      set pins {}
      foreach iterm $group { lappend pins [get_pins [pin_name $iterm]] }
      insert_buffer -buffer_cell $buffer -load_pins $pins \
        -buffer_name $name -net_name ${name}_net \
        -location [list [expr {$x / [llength $group] / $dbu}] [expr {$y / [llength $group] / $dbu}]]
    }
  }
  puts "split: [expr {[llength $drivers] / 2}] clock nets over a fanout of $limit, $::clock_splits buffers"
}

# insertion at the flops of clk, its spread, and the sram clock pins against the flops, at each corner
proc clock_figures {stage corners} {
  global build
  set figures {}
  foreach corner $corners {
    set flops {}
    set srams {}
    dict for {iterm time} [sink_arrivals $corner] {
      if {[[[$iterm getInst] getMaster] isBlock]} { lappend srams $time } else { lappend flops $time }
    }
    set mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
    set earliest [tcl::mathfunc::min {*}$flops]
    set latest [tcl::mathfunc::max {*}$flops]
    lappend figures [format "%s insertion_ns %.3f spread_ns %.3f earliest_ns %.3f latest_ns %.3f sram_lead_ns %.3f flops %d sram_pins %d" \
      $corner $mean [expr {$latest - $earliest}] $earliest $latest [expr {$mean - [tcl::mathfunc::min {*}$srams]}] \
      [llength $flops] [llength $srams]]
  }
  set channel [open $build/reports/$stage.clock w]
  puts $channel [join $figures "\n"]
  close $channel
  puts [join $figures "\n"]
}

# cells that hold repair added, their area against the standard-cell area, and how many sit on sram inputs
proc hold_figures {stage cells_before} {
  global build
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set known [dict create]
  foreach name $cells_before { dict set known $name 1 }
  set added 0
  set added_area 0.0
  set cell_area 0.0
  set at_srams 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[dict exists $known [$inst getName]]} continue
    incr added
    set added_area [expr {$added_area + $area}]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {[[[$load getInst] getMaster] isBlock]} { incr at_srams; break }
      }
    }
  }
  set figures [format "hold_cells %d hold_area_um2 %.0f cell_area_um2 %.0f hold_area_pct %.2f hold_cells_at_srams %d" \
    $added $added_area $cell_area [expr {100.0 * $added_area / $cell_area}] $at_srams]
  set channel [open $build/reports/$stage.hold w]
  puts $channel $figures
  close $channel
  puts $figures
}

# worst hold slack at each corner
proc report_hold {stage} {
  global build
  set channel [open $build/reports/$stage.hold a]
  foreach scene [sta::scenes] {
    set slack [sta::worst_slack_scene $scene min]
    puts $channel [format "%s hold_slack_ns %.3f" $scene [expr {$slack * 1e9}]]
  }
  close $channel
  tee -file $build/reports/$stage.txt -append -quiet {report_checks -path_delay min -group_path_count 5 -format end}
}

# the tie cell behind a net, through any buffers that repair put on a shared tie's long net
proc tie_driver {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} { return "" }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_tie* $master]} { return $driver }
    if {![string match sg13g2_buf_* $master]} { return "" }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# a buffer left without loads, and the buffers ahead of it that it leaves without loads
proc remove_unloaded_buffers {net} {
  while {$net ne "NULL"} {
    set driver ""
    set loads 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other } else { incr loads }
    }
    if {$loads || [llength [$net getBTerms]] || $driver eq ""} return
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} return
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

# An sram pin tied through a long wire breaks the pin's slew limit (1.3 ns against 0.38 on a bit-mask pin),
# and ties shared in placement order can sit on the far side of the sram. Every tied sram pin gets a tie of
# its own beside the pin, and a tie left without loads is removed. A shared tie whose net repair had
# already buffered left three mask pins of one block-buffer sram on a 1 mm net behind a buffer, so ties
# are found through buffers too.
proc split_sram_ties {limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {30 * $dbu}]
  set moved 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal]} continue
      set tie [tie_driver $net]
      if {$tie eq ""} continue
      set loads 0
      foreach other [$net getITerms] {
        if {![$other isOutputSignal]} { incr loads }
      }
      set box [$iterm getBBox]
      lassign [[$tie getInst] getLocation] x y
      if {[$tie getNet] eq $net && $loads <= $limit && abs($x - [$box xMin]) + abs($y - [$box yMin]) <= $reach} continue
      set master [[$tie getInst] getMaster]
      set name "[[$tie getInst] getName]_[incr moved]"
      set cell [odb::dbInst_create $block $master $name]
      set cell_net [odb::dbNet_create $block $name]
      [$cell findITerm [[$tie getMTerm] getName]] connect $cell_net
      $iterm disconnect
      $iterm connect $cell_net
      $cell setLocation [$box xMin] [$box yMin]
      $cell setPlacementStatus PLACED
      if {[$tie getNet] ne $net} {
        remove_unloaded_buffers $net
      } elseif {$loads == 1} {
        odb::dbInst_destroy [$tie getInst]
        odb::dbNet_destroy $net
      }
    }
  }
  puts "ties: $moved sram pins given a tie of their own"
}

# The channel between the facing srams has no vertical routing over the srams, so its nets enter from the
# east end. Where a clock cell south or north of an sram drives into the channel, the global router does not
# find that detour, so the loads in the channel get a buffer of their own at its mouth.
set channel_buffers 0
proc buffer_channel_clocks {halo buffer} {
  set block [ord::get_db_block]
  set srams [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} \
    [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]]
  set lower [[lindex $srams 0] getBBox]
  set upper [[lindex $srams 1] getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set x_min [$lower xMin]
  set x_max [$lower xMax]
  set y_min [$lower yMax]
  set y_max [$upper yMin]
  set changes {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set inside {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; continue }
      set box [$iterm getBBox]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$box xMin] >= $x_min && [$box xMax] <= $x_max && $y >= $y_min && $y <= $y_max} { lappend inside $iterm }
    }
    if {$driver eq "" || ![llength $inside]} continue
    lassign [$driver getLocation] x y
    if {$x < $x_min || $x > $x_max || ($y >= $y_min && $y <= $y_max)} continue

    # loads nearer the mouth than the driver hang on the mouth buffer too, or the leaf net runs to the
    # mouth and still drives them (211 ps of slew against 150)
    set mouth_x [expr {$x_max + $halo * $dbu}]
    set mouth_y [expr {($y_min + $y_max) / 2}]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || $iterm in $inside} continue
      lassign [[$iterm getInst] getLocation] load_x load_y
      if {abs($load_x - $mouth_x) + abs($load_y - $mouth_y) < abs($load_x - $x) + abs($load_y - $y)} { lappend inside $iterm }
    }
    lappend changes $inside
  }
  foreach inside $changes {
    set pins {}
    foreach iterm $inside { lappend pins [get_pins [pin_name $iterm]] }
    set name channel_clock_[incr ::channel_buffers]
    insert_buffer -buffer_cell $buffer -load_pins $pins -buffer_name $name -net_name ${name}_net \
      -location [list [expr {double($x_max) / $dbu + $halo}] [expr {($y_min + $y_max) / 2.0 / $dbu}]]
  }
  puts "channel: [llength $changes] clock nets reach the sram channel from outside, $::channel_buffers buffers at its mouth"
}

# The port drives the tree roots at the centre of the block over a long wire, which cost 0.4 ns behind the
# specified pin driver. A strong buffer at the pin takes that wire.
proc buffer_clock_pin {port buffer} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set pins {}
  foreach iterm [[$bterm getNet] getITerms] { lappend pins [get_pins [pin_name $iterm]] }
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 10 * $dbu)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 10 * $dbu)}]
  insert_buffer -buffer_cell $buffer -load_pins $pins -buffer_name clock_pin_$port -net_name clock_pin_${port}_net \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  puts "clock pin: $port drives [llength $pins] loads through $buffer"
}

# The tree builder moves each clock gate to the middle of its registers. The sram address gate, with
# registers south of the lower sram, in the channel and east of the pair, was moved onto the sram and
# legalized into the channel, and its nets ran round the pair (0.39 ns late once routed). Registers
# south of the lower sram therefore get a gate of their own.
proc split_gates_by_sram_side {halo} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set srams [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
  set lower [lindex [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $srams] 0]
  set edge_y [[$lower getBBox] yMin]
  set edge_x [expr {[[$lower getBBox] xMax] + $halo * $dbu}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set south {}
    set north {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [[$iterm getInst] getLocation] x y
      if {$y < $edge_y} { lappend south [list $x $y $iterm] } else { lappend north [list $x $y $iterm] }
    }
    if {![llength $south] || ![llength $north]} continue
    if {[tcl::mathfunc::min {*}[lmap load $south { lindex $load 0 }]] >= $edge_x} continue
    if {[tcl::mathfunc::min {*}[lmap load $north { lindex $load 0 }]] >= $edge_x} continue
    set gate [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_south"]
    foreach pin {CLK GATE SCE} { [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet] }
    set net [odb::dbNet_create $block "[$inst getName]_south_gclk"]
    $net setSigType CLOCK
    [$gate findITerm GCLK] connect $net
    set x 0.0
    set y 0.0
    foreach load $south {
      [lindex $load 2] disconnect
      [lindex $load 2] connect $net
      set x [expr {$x + [lindex $load 0]}]
      set y [expr {$y + [lindex $load 1]}]
    }
    $gate setLocation [expr {round($x / [llength $south])}] [expr {round($y / [llength $south])}]
    $gate setPlacementStatus PLACED
    puts "side gates: [$inst getName] keeps [llength $north] registers, [llength $south] south of the sram"
  }
  detailed_placement
}

# The builder pads the sram clock pins with a chain of delay buffers to the depth of the gated branches,
# which left the srams 0.23 ns after the flops' mean once routed, and the latest sinks set the trim's
# target. Buffers of that chain that drive only sram clock pins are taken out while the srams stay more
# than margin after the flops' mean.
proc shorten_sram_delays {corner margin} {
  set removed 0
  while {1} {
    set flops {}
    set srams {}
    dict for {iterm time} [sink_arrivals $corner] {
      if {[[[$iterm getInst] getMaster] isBlock]} { lappend srams $iterm $time } else { lappend flops $time }
    }
    set mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
    set earliest [tcl::mathfunc::min {*}[dict values $srams]]
    set cell [lindex [clock_drivers [lindex $srams 0]] 0]
    if {$earliest - $margin <= $mean || ![string match delaybuf_* [$cell getName]]} break
    set output [[$cell findITerm X] getNet]
    set loads [lmap iterm [$output getITerms] { if {[$iterm isOutputSignal]} continue else { set iterm } }]
    if {[llength [lmap iterm $loads { if {[[[$iterm getInst] getMaster] isBlock]} continue else { set iterm } }]]} break
    set input [[$cell findITerm A] getNet]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $input
    }
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $output
    incr removed
    estimate_parasitics -placement
  }
  puts [format "sram delays: %d buffers taken out, srams %.3f ns against the flops' mean %.3f ns" $removed $earliest $mean]
}

# the clock gates ahead of a pin, which a new driver must share
proc clock_gates_above {iterm} {
  lmap cell [clock_drivers $iterm] { if {[$cell findITerm GCLK] ne "NULL"} { $cell getName } else continue }
}

# The latest few sinks set the trim's target, and every earlier branch is lifted towards them. Where they
# are outliers (the channel's registers behind a mouth buffer fed from 850 um away), the highest cell that
# clocks only such sinks is driven instead from a nearby clock net that arrives early enough. A change is
# kept only where its sinks then arrive before the rest's latest.
proc redrive_late_branches {corner outliers radius} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set arrivals [sink_arrivals $corner]
  set latest [lindex [lsort -real [dict values $arrivals]] end-$outliers]
  set sinks_of {}
  set iterms_of {}
  set drivers {}
  dict for {iterm time} $arrivals {
    dict set drivers $iterm [clock_drivers $iterm]
    foreach cell [dict get $drivers $iterm] {
      dict lappend sinks_of $cell $time
      dict lappend iterms_of $cell $iterm
    }
  }
  set branches {}
  dict for {iterm time} $arrivals {
    if {$time <= $latest} continue
    set top ""
    foreach cell [dict get $drivers $iterm] {
      if {[tcl::mathfunc::min {*}[dict get $sinks_of $cell]] <= $latest} break
      set top $cell
    }
    if {$top ne ""} { dict set branches $top 1 }
  }

  # clock nets driven by a buffer, with the arrival at the buffer's output
  set sources {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} continue
      set gates [clock_gates_above [[$iterm getInst] findITerm A]]
      lappend sources $net [$iterm getInst] [get_property [get_pins [pin_name $iterm]] arrival_max_rise] $gates
    }
  }

  set moved 0
  foreach cell [dict keys $branches] {
    set input [$cell findITerm A]
    if {$input eq "NULL"} { set input [$cell findITerm CLK] }
    set old_net [$input getNet]
    set time_in [get_property [get_pins [pin_name $input]] arrival_max_rise]
    set late [expr {[tcl::mathfunc::max {*}[dict get $sinks_of $cell]] - $latest}]
    lassign [$cell getLocation] x y
    set best ""
    set best_time -1
    set gates [clock_gates_above $input]
    foreach {net driver time net_gates} $sources {
      if {$net eq $old_net || $net_gates ne $gates || $time >= $time_in - $late} continue
      lassign [$driver getLocation] driver_x driver_y
      if {abs($driver_x - $x) + abs($driver_y - $y) > $radius * $dbu} continue
      if {$time > $best_time} { set best $net; set best_time $time }
    }
    if {$best eq ""} continue
    set before [tcl::mathfunc::max {*}[dict get $sinks_of $cell]]
    $input disconnect
    $input connect $best
    estimate_parasitics -placement
    set now [sink_arrivals $corner]
    set after [tcl::mathfunc::max {*}[lmap iterm [dict get $iterms_of $cell] { dict get $now $iterm }]]
    if {$after > $latest} {
      $input disconnect
      $input connect $old_net
      estimate_parasitics -placement
      puts [format "late branches: %s kept on %s, %.3f ns on %s" [$cell getName] [$old_net getName] $after [$best getName]]
      continue
    }
    incr moved
    puts [format "late branches: %s from %s to %s, latest sink %.3f to %.3f ns" [$cell getName] [$old_net getName] [$best getName] $before $after]
  }
  puts [format "late branches: %d of %d branches after %.3f ns driven from nearer nets" $moved [dict size $branches] $latest]
}
