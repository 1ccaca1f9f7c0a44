source flow/lib/init.tcl
source flow/lib/scan.tcl
read_stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "detail_place"}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures {}
proc fail {message} { lappend ::failures $message }
proc um {value} { return [expr {$value / double($::dbu)}] }

# targets from the plan, level by level
switch $level {
  ldec_group {
    set pin_rules {
      {^link_(symbol|valid|busy)} south
      {^(clk|rst_n)$} north
      {^(out_|busy_in|group_id|scan_|test_mode)} north
      {^ring_(clk|rst_n|in_)} west
      {^ring_out_} east
    }
    set grid_layers {Metal1 Metal5 TopMetal1}
    set links 6
  }
  ldec_top {
    set pin_rules {
      {^link_(symbol|valid|busy)} south
      {^(clk|rst_n|scan_|test_mode)} north
      {^host_} east
      {^ring_} west
    }
    set grid_layers {Metal1 Metal5 TopMetal1 TopMetal2}
    set links 24
  }
}
set planned_chains {clk 4 ring_clk 1}
set limits [open signoff/$level.limits.toml]
set limits_text [read $limits]
close $limits
regexp {top_layer\s*=\s*"(\w+)"} $limits_text -> top_layer
regexp {top_supply_layer\s*=\s*"(\w+)"} $limits_text -> top_supply_layer

# utilization: the partition starts at the planned 52%; repair and the tree must leave room at either level
if {$level eq "ldec_group"} {
  if {abs($utilization - 0.52) > 1e-6} { fail "utilization setting $utilization is not the planned 0.52" }
  set channel [open $build/reports/floorplan.figures]
  regexp {utilization_pct ([0-9.]+)} [read $channel] -> start
  close $channel
  if {abs($start - 52.0) > 1.0} { fail "floorplan utilization $start% is not within 1 point of 52%" }
}
set row_area 0.0
foreach row [$block getRows] { set row_area [expr {$row_area + [um [[$row getBBox] dx]] * [um [[$row getBBox] dy]]}] }
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![$master isFiller]} { set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}] }
}
set placed [expr {100.0 * $cell_area / $row_area}]
if {$placed > 62.0} { fail "placed utilization [format %.1f $placed]% is above 62%" }

# keep-outs: no row under a macro, no cell within its halo
set halo [expr {round($sram_halo * $dbu) - 1}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[string match ldec_group [[$inst getMaster] getName]]} continue
  set keepout [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [$box xMax] && [$box xMin] < [$row_box xMax] && [$row_box yMin] < [$box yMax] && [$box yMin] < [$row_box yMax]} {
      fail "row [$row getName] runs under [$inst getName]"
    }
  }
  lassign $keepout x0 y0 x1 y1
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock] || ![$cell isPlaced]} continue
    set cell_box [$cell getBBox]
    if {[$cell_box xMin] < $x1 && $x0 < [$cell_box xMax] && [$cell_box yMin] < $y1 && $y0 < [$cell_box yMax]} {
      fail "[$cell getName] lies in the halo of [$inst getName]"
    }
  }
}

# macro orientation and position
if {$level eq "ldec_group"} {
  set srams [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} \
    [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]]
  if {[llength $srams] != 2} {
    fail "expected two srams, found [llength $srams]"
  } else {
    lassign $srams lower upper
    if {[$upper getOrient] ne "R0" || [$lower getOrient] ne "MX"} {
      fail "srams are [$upper getOrient] over [$lower getOrient], not R0 over MX with pins facing"
    }
    set gap [um [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]]
    if {abs($gap - $sram_channel) > 0.5} { fail "sram channel is $gap um, not $sram_channel" }
    if {[um [expr {[$core yMax] - [[$upper getBBox] yMax]}]] > $sram_halo + 3.78} { fail "srams are not at the north edge" }
    foreach sram $srams {
      if {[um [expr {[[$sram getBBox] xMin] - [$core xMin]}]] > 1.0} { fail "[$sram getName] is not against the west edge" }
    }
  }
}

if {$level eq "ldec_top"} {
  set partitions [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
    [lmap inst [$block getInsts] { if {[[$inst getMaster] getName] eq "ldec_group"} { set inst } else continue }]]
  set srams [lmap inst [$block getInsts] { if {[[$inst getMaster] getName] eq $sram} { set inst } else continue }]
  if {[llength $partitions] != 4 || [llength $srams] != 8} { fail "expected four partitions and eight srams" }
  set previous ""
  set index 0
  foreach partition $partitions {
    if {![string match "*$index*" [$partition getName]]} { fail "[$partition getName] stands in place $index from the west" }
    if {[$partition getOrient] ne "R0"} { fail "[$partition getName] is [$partition getOrient], not R0" }
    set strip [um [expr {[[$partition getBBox] yMin] - [$core yMin]}]]
    if {abs($strip - $link_strip) > 0.01} { fail "[$partition getName] stands $strip um above the core's south edge, not $link_strip" }
    set rows 0
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box yMax] <= [[$partition getBBox] yMin] && [$row_box xMin] < [[$partition getBBox] xMax] &&
          [[$partition getBBox] xMin] < [$row_box xMax]} { incr rows }
    }
    if {$rows < 2} { fail "[$partition getName] has $rows rows south of it for the link port buffers, not 2" }
    if {$previous ne ""} {
      set gap [um [expr {[[$partition getBBox] xMin] - [[$previous getBBox] xMax]}]]
      if {$gap > 40.0} { fail "channel west of [$partition getName] is $gap um, above 40" }
    }
    set previous $partition
    incr index
  }
  foreach memory $srams {
    if {[[$memory getBBox] xMin] < [[[lindex $partitions end] getBBox] xMax]} { fail "[$memory getName] is not east of the partitions" }
    if {[$memory getOrient] ni {R90 R270}} { fail "[$memory getName] is [$memory getOrient], not turned to face a channel" }
  }
  foreach memory $srams {
    if {[$memory getOrient] ne "R90"} continue
    set facing 0
    foreach other $srams {
      if {[$other getOrient] eq "R270" && [[$other getBBox] yMin] == [[$memory getBBox] yMin] &&
          abs([um [expr {[[$other getBBox] xMin] - [[$memory getBBox] xMax]}]] - $sram_channel) < 0.5} { set facing 1 }
    }
    if {!$facing} { fail "[$memory getName] faces no sram across a $sram_channel um channel" }
  }
}

# pin sides and link order
set sides {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {![llength $pins]} { fail "port $name has no pin"; continue }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[[$box getTechLayer] getRoutingLevel] > [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]} {
    fail "port $name is on $layer, above $top_layer"
  }
  if {[$box yMax] >= [$die yMax]} {
    set side north
  } elseif {[$box yMin] <= [$die yMin]} {
    set side south
  } elseif {[$box xMin] <= [$die xMin]} {
    set side west
  } elseif {[$box xMax] >= [$die xMax]} {
    set side east
  } else {
    set side inside
  }
  set expected ""
  foreach {pattern edge} $pin_rules {
    if {[regexp $pattern $name]} { set expected $edge; break }
  }
  if {$expected eq ""} { fail "port $name has no planned edge"; continue }
  if {$side ne $expected} { fail "port $name is on the $side edge, planned $expected" }
  dict set sides $name [expr {([$box xMin] + [$box xMax]) / 2}]
}
set link_span {}
dict for {name x} $sides {
  if {[regexp {^link_symbol\[(\d+)\]} $name -> bit]} {
    set link [expr {$bit / 10}]
  } elseif {[regexp {^link_(valid|busy)\[(\d+)\]} $name -> kind link]} {
  } else continue
  dict lappend link_span $link $x
}
for {set link 1} {$link < $links} {incr link} {
  set previous [tcl::mathfunc::max {*}[dict get $link_span [expr {$link - 1}]]]
  if {[tcl::mathfunc::min {*}[dict get $link_span $link]] < $previous} { fail "link $link pins are not east of link [expr {$link - 1}]" }
}
if {$level eq "ldec_top"} {
  if {[dict get $sides clk] - [$die xMin] > 100 * $dbu} { fail "clk is more than 100 um from the north-west corner" }
  set index 0
  foreach partition $partitions {
    lassign [$partition getOrigin] origin_x origin_y
    foreach {name width} {link_symbol 60 link_valid 6 link_busy 6} {
      for {set bit 0} {$bit < $width} {incr bit} {
        set box [[[$partition getMaster] findMTerm "$name\[$bit\]"] getBBox]
        set below [dict get $sides "$name\[[expr {$index * $width + $bit}]\]"]
        if {abs($origin_x + ([$box xMin] + [$box xMax]) / 2 - $below) > $dbu / 2} {
          fail "$name\[[expr {$index * $width + $bit}]\] is not below [$partition getName]/$name\[$bit\]"
        }
      }
    }
    incr index
  }
}
if {$level eq "ldec_group"} {
  set centre [expr {([$die xMin] + [$die xMax]) / 2}]
  foreach name {clk rst_n} {
    if {abs([dict get $sides $name] - $centre) > 50 * $dbu} { fail "$name is not at the north centre" }
  }
}

# routing and grid layers
if {$max_routing_layer ne $top_layer} { fail "signals route to $max_routing_layer, the limit is $top_layer" }
foreach net {VDD VSS} {
  set supply [$block findNet $net]
  foreach bterm [$supply getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $top_supply_layer} { fail "$net pin on [[$box getTechLayer] getName], planned $top_supply_layer" }
      }
    }
  }
  foreach swire [$supply getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer ni $grid_layers} { fail "$net strap on $layer, planned [join $grid_layers {, }]" }
    }
  }
}

# scan chains: plain flops left, chains by domain, synchroniser ends
proc chain_loads {net} {
  set loads {}
  set ports {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]] || [string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
      lassign [chain_loads [[$inst findITerm X] getNet]] more more_ports
      lappend loads {*}$more
      lappend ports {*}$more_ports
    } else {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] { lappend ports [$bterm getName] }
  return [list $loads $ports]
}
proc input_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      return [input_net [[[$iterm getInst] findITerm A] getNet]]
    }
  }
  return $net
}
set on_chain 0
set flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_df* $master]} { fail "[$inst getName] is a plain flop" }
  if {[string match sg13g2_sdf* $master]} {
    incr flops
    if {[input_net [[$inst findITerm SCE] getNet]] ne [[$block findBTerm scan_en] getNet]} { fail "[$inst getName] scan enable is not scan_en" }
  }
}
set chain 0
foreach {domain count} $planned_chains {
  for {set part 0} {$part < $count} {incr part} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set order {}
    while {1} {
      lassign [chain_loads $net] loads ports
      set next [lmap iterm $loads { if {[[$iterm getMTerm] getName] eq "SCD"} { $iterm getInst } else continue }]
      if {[llength $next] == 1} {
        set flop [lindex $next 0]
        if {[clock_source [[$flop findITerm CLK] getNet]] ne $domain} { fail "chain $chain ($domain) holds [$flop getName] of another clock" }
        lappend order $flop
        if {[llength $order] > $flops} { fail "chain $chain loops"; break }
        set net [[$flop findITerm Q] getNet]
      } elseif {[llength $next] == 0} {
        if {"scan_out\[$chain\]" ni $ports} { fail "chain $chain breaks after [llength $order] flops" }
        break
      } else {
        fail "chain $chain forks after [llength $order] flops"
        break
      }
    }
    incr on_chain [llength $order]
    if {[llength $order] && [string match $sync_first_stage [[lindex $order end] getName]]} {
      fail "chain $chain ends on the synchroniser stage [[lindex $order end] getName]"
    }
    foreach flop [lrange $order 0 end-1] follower [lrange $order 1 end] {
      if {[string match $sync_first_stage [$flop getName]] && [[$follower findITerm D] getNet] ne [[$flop findITerm Q] getNet]} {
        fail "chain $chain runs from [$flop getName] to [$follower getName], not to its second stage"
      }
    }
    dict lappend lengths $domain [llength $order]
    incr chain
  }
}
if {$on_chain != $flops} { fail "$on_chain of $flops scan flops are on chains" }
dict for {domain counts} $lengths {
  if {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts] > 2} { fail "$domain chains are unbalanced: $counts" }
}

foreach failure $failures { puts "FAIL $failure" }
puts "check_floorplan $level: utilization [format %.1f $placed]% placed; chains $lengths; [llength $failures] failures"
exit [expr {[llength $failures] > 0}]
