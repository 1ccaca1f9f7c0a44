source flow/lib/init.tcl
source flow/lib/clock_tree.tcl
source flow/lib/scan.tcl
package require json

read_db $::env(ECO_START)
read_corner_libraries {slow fast}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set channel [open $::env(ECO_PATCH)]
set patch [json::json2dict [read $channel]]
close $channel
set report [open $build/reports/patch_edits.txt w]

# the database escapes brackets in instance names
proc db_name {name} { regsub -all {([][])} $name {\\\1} }

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} { error "patch: no instance $name in the start database" }
  return $inst
}

proc centre {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# every net's pins before the patch, to find the nets that it touches
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set places {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend places [list [$inst getName] [[$iterm getMTerm] getName] {*}[$inst getLocation]]
    }
    dict set pins [$net getName] [lsort $places]
  }
  return $pins
}

set pins_before [net_pins]
set start_cells {}
foreach inst [$block getInsts] { dict set start_cells [$inst getName] [[$inst getMaster] getName] }

routing_layers
source flow/$level/route.tcl
remove_fillers
global_route -start_incremental

# new nets and cells
set nets {}
set patch_nets {}
proc patch_net {name} {
  global nets
  if {![dict exists $nets $name]} {
    set net [odb::dbNet_create [ord::get_db_block] [string map {[ _ ] _} $name]]
    if {$net eq "NULL"} { error "patch: net $name exists already" }
    dict set nets $name $net
    lappend ::patch_nets $net
  }
  return [dict get $nets $name]
}

set clock_refs {}
set cells {}
foreach cell [dict get $patch cells] {
  set master [[ord::get_db] findMaster [dict get $cell master]]
  if {$master eq "NULL"} { error "patch: no master [dict get $cell master]" }
  set inst [odb::dbInst_create $block $master [db_name [dict get $cell name]]]
  if {$inst eq "NULL"} { error "patch: instance [dict get $cell name] exists already" }
  dict set cells [dict get $cell name] $inst
}

# a reference of the patch to a database net
proc reference_net {reference} {
  set block [ord::get_db_block]
  switch [lindex [dict keys $reference] 0] {
    new { return [patch_net [dict get $reference new]] }
    inst {
      set iterm [[find_inst [dict get $reference inst]] findITerm [dict get $reference pin]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "patch: [dict get $reference inst]/[dict get $reference pin] drives no net" }
      return [$iterm getNet]
    }
    port {
      set bterm [$block findBTerm [dict get $reference port]]
      if {$bterm eq "NULL"} { error "patch: no port [dict get $reference port]" }
      return [$bterm getNet]
    }
    default { error "patch: unsupported reference $reference" }
  }
}

foreach cell [dict get $patch cells] {
  set inst [dict get $cells [dict get $cell name]]
  dict for {pin reference} [dict get $cell pins] {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "patch: [dict get $cell master] has no pin $pin" }
    if {[dict exists $reference clock]} {
      lappend clock_refs $iterm
      continue
    }
    $iterm connect [reference_net $reference]
  }
}

# the changed registers' inputs move to the new cones, and the old cones are swept behind them
set swept_nets {}
foreach rewire [dict get $patch rewires] {
  set iterm [[find_inst [dict get $rewire inst]] findITerm [dict get $rewire pin]]
  lappend swept_nets [$iterm getNet]
  $iterm disconnect
  $iterm connect [reference_net [dict get $rewire net]]
}

proc is_diode {inst} { string match sg13g2_antenna* [[$inst getMaster] getName] }

# loads as sign-off counts them, diodes aside
proc fanout {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![is_diode [$iterm getInst]]} { incr count }
  }
  return $count
}

set removed {}
proc sweep {net} {
  global removed
  if {[llength [$net getBTerms]]} return
  set driver ""
  set diodes {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[is_diode $inst]} {
      lappend diodes $inst
    } else {
      return
    }
  }
  if {$driver eq "" || [[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} return
  if {[[$driver getMaster] getType] ne "CORE"} return
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} return
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
  }
  foreach inst [list {*}$diodes $driver] {
    lappend removed [list [$inst getName] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] { sweep $input }
}
foreach net [lsort -unique $swept_nets] { sweep $net }
puts $report "removed [llength $removed]"
foreach entry $removed { puts $report "  $entry" }

# New cells stand amid what they connect to: start cells, ports and each other. Nets of many pins, such as
# the reset and scan enable, would pull them apart and are left out.
proc anchors {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] > 12} continue
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst || [[[$other getInst] getMaster] isBlock]} continue
      if {[$net getSigType] eq "CLOCK" && ![$other isOutputSignal]} continue
      lappend points [$other getInst]
    }
    foreach bterm [$net getBTerms] { lappend points $bterm }
  }
  return $points
}
set new_insts [dict values $cells]
foreach inst $new_insts { dict set places $inst {} }
for {set pass 0} {$pass < 30} {incr pass} {
  foreach inst $new_insts {
    set x 0.0
    set y 0.0
    set count 0
    foreach object [anchors $inst] {
      if {[string match *dbInst* $object] && [lsearch -exact $new_insts $object] >= 0} {
        if {![llength [dict get $places $object]]} continue
        lassign [dict get $places $object] px py
      } elseif {[string match *dbBTerm* $object]} {
        lassign [centre $object] px py
      } else {
        lassign [$object getLocation] px py
      }
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
      incr count
    }
    if {$count} { dict set places $inst [list [expr {round($x / $count)}] [expr {round($y / $count)}]] }
  }
}
foreach inst $new_insts {
  if {![llength [dict get $places $inst]]} { error "patch: [$inst getName] has no anchor" }
  $inst setLocation {*}[dict get $places $inst]
  $inst setPlacementStatus PLACED
}

# A clock gate and the flops that it clocks stand together at the flops' mean place, so that the gate's
# own output, which no buffer drives, stays short: spread over 120 um, its five flops saw a clock slew
# of 150.3 ps at the typical corner against the limit of 150.
foreach inst $new_insts {
  set output [$inst findITerm GCLK]
  if {$output eq "NULL"} continue
  set x 0
  set y 0
  set loads [lmap iterm [[$output getNet] getITerms] { if {[$iterm isInputSignal]} { $iterm getInst } else continue }]
  foreach load $loads {
    lassign [$load getLocation] lx ly
    incr x $lx
    incr y $ly
  }
  set x [expr {$x / [llength $loads]}]
  set y [expr {$y / [llength $loads]}]
  foreach member [list $inst {*}$loads] { $member setLocation $x $y }
}

# A new input joins the copy of its signal, behind buffers, that stands nearest to it.
proc copies {net} {
  set found [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm X] getNet]
    if {$output ne "NULL"} { lappend found {*}[copies $output] }
  }
  return $found
}
proc net_source {net} {
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getInst] } }
  foreach bterm [$net getBTerms] { return $bterm }
  return ""
}
set rejoined 0
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ni {SIGNAL RESET SCAN}} continue
    if {[lsearch -exact $patch_nets $net] >= 0} continue
    set best $net
    set distance inf
    foreach copy [copies $net] {
      set source [net_source $copy]
      if {$source eq ""} continue
      lassign [expr {[string match *dbBTerm* $source] ? [centre $source] : [$source getLocation]}] sx sy
      set span [expr {abs($sx - $x) + abs($sy - $y) + ([fanout $copy] >= 8 ? 1000000000 : 0)}]
      if {$span < $distance} { set distance $span; set best $copy }
    }
    if {$best ne $net} {
      $iterm disconnect
      $iterm connect $best
      incr rejoined
    }
  }
}
puts $report "inputs joined at a nearer buffered copy $rejoined"

# The new clock gate hangs on a leaf of the register node's branch with fewer than eight loads, the
# kit's fanout that the tree is built to, so that no start sink moves to another leaf.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match u_top_regs.* [$inst getName]] && ![string match u_reg_bridge.* [$inst getName]]} continue
  if {[lsearch -exact $new_insts $inst] >= 0} continue
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL" || [[$clock getNet] getSigType] ne "CLOCK"} continue
  set net [$clock getNet]
  if {[clock_source $net] ne "clk"} continue
  set gated 0
  foreach driver [clock_drivers $clock] {
    if {[string match *lgcp* [[$driver getMaster] getName]]} { set gated 1 }
  }
  if {$gated} continue
  set loads [expr {[llength [$net getITerms]] - 1}]
  if {$loads < 8} { dict set leaves $net $loads }
}
foreach iterm $clock_refs {
  lassign [[$iterm getInst] getLocation] x y
  set best ""
  set distance inf
  dict for {net loads} $leaves {
    if {$loads >= 8} continue
    lassign [[net_source $net] getLocation] sx sy
    set span [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$span < $distance} { set distance $span; set best $net }
  }
  if {$best eq ""} { error "patch: no leaf of the register node's clock with fewer than eight loads" }
  $iterm connect $best
  dict incr leaves $best
  puts $report "clock [pin_name $iterm] on [$best getName], now [dict get $leaves $best] loads"
}
foreach cell [dict get $patch cells] {
  if {[dict get $cell sequential]} {
    set output [[dict get $cells [dict get $cell name]] findITerm GCLK]
    if {$output ne "NULL"} { [$output getNet] setSigType CLOCK }
  }
}

# Each new flop joins the clk chain that is shortest, between the two chain flops that it lengthens
# least, but never behind a synchroniser's first stage, whose follower must be its own second stage.
proc chain_links {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous ""
  set links {}
  while {1} {
    set next ""
    set stack [list $net]
    while {[llength $stack]} {
      set stack [lassign $stack current]
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          set next $iterm
        } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
          lappend stack [[$inst findITerm X] getNet]
        }
      }
    }
    if {$next eq ""} break
    lappend links [list $previous $next]
    set previous [$next getInst]
    set net [[$previous findITerm Q] getNet]
  }
  return $links
}
set chains {}
foreach chain {0 1 2 3} { dict set chains $chain [chain_links $chain] }
set scan_enable ""
foreach cell [dict get $patch cells] {
  set inst [dict get $cells [dict get $cell name]]
  if {[$inst findITerm SCD] eq "NULL"} continue
  lassign [$inst getLocation] x y
  set shortest [lindex [lsort -integer -index 1 [lmap chain {0 1 2 3} { list $chain [llength [dict get $chains $chain]] }]] 0 0]
  set best ""
  set cost inf
  foreach link [dict get $chains $shortest] {
    lassign $link previous next
    if {$previous eq "" || [string match $sync_first_stage [$previous getName]]} continue
    lassign [$previous getLocation] px py
    lassign [[$next getInst] getLocation] nx ny
    set added [expr {abs($px - $x) + abs($py - $y) + abs($nx - $x) + abs($ny - $y) - abs($px - $nx) - abs($py - $ny)}]
    if {$added < $cost} { set cost $added; set best $link }
  }
  lassign $best previous next
  set data [$next getNet]
  $next disconnect
  [$inst findITerm SCD] connect $data
  $next connect [output_net $inst Q]
  [$inst findITerm SCE] connect [[[$next getInst] findITerm SCE] getNet]
  dict set chains $shortest [chain_links $shortest]
  puts $report "scan [$inst getName] on chain $shortest between [$previous getName] and [[$next getInst] getName]"
}
foreach chain {0 1 2 3} { puts $report "chain $chain length [llength [dict get $chains $chain]]" }

# Each net of 1.0 that new inputs join gets one new buffer ahead of them, so that 1.0's net gains a single
# load and stays as it is, while repair, hold repair above all, can work on the new inputs behind it.
set joins 0
set start_nets {}
foreach name [dict keys $pins_before] { dict set start_nets $name 1 }
foreach net [$block getNets] {
  if {[$net isSpecial] || ![dict exists $start_nets [$net getName]] || [$net getSigType] eq "CLOCK"} continue
  set inputs {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [lsearch -exact $new_insts [$iterm getInst]] >= 0} { lappend inputs $iterm }
  }
  if {![llength $inputs]} continue
  set name eco1_join_[incr joins]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $name]
  set output [odb::dbNet_create $block ${name}_net]
  lappend patch_nets $output
  lappend new_insts $buffer
  set x 0
  set y 0
  foreach iterm $inputs {
    lassign [[$iterm getInst] getLocation] lx ly
    incr x $lx
    incr y $ly
    $iterm disconnect
    $iterm connect $output
  }
  set x [expr {$x / [llength $inputs]}]
  set y [expr {$y / [llength $inputs]}]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  # A net already at the kit's fanout of eight hands its nearest load to the new buffer, so that its fanout
  # stays as it was.
  if {[fanout $net] > 8} {
    set nearest ""
    set distance inf
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || $inst eq $buffer || [is_diode $inst]} continue
      lassign [$inst getLocation] lx ly
      set span [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$span < $distance} { set distance $span; set nearest $iterm }
    }
    $nearest disconnect
    $nearest connect $output
    puts $report "join [$net getName] at fanout 8 hands [pin_name $nearest] to $name"
  }
}
puts $report "join buffers $joins"

# legal places for the new cells alone
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start_cells [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# wires of the nets whose pins changed, and only those
set touched 0
dict for {name places} [net_pins] {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $places} continue
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr touched
}
puts $report "nets touched $touched"
puts $report "cells added [llength $new_insts] removed [llength $removed]"
global_route -end_incremental
detailed_route -output_drc $build/reports/patch_drc.rpt -verbose 1

set antenna_round 0
while {[check_antennas] && [incr antenna_round] <= 3} {
  repair_antennas $antenna_cell -iterations 1 -ratio_margin $antenna_margin
  detailed_route -output_drc $build/reports/patch_drc.rpt -verbose 1
}
check_antennas -report_file $build/reports/patch_antennas.txt
filler_placement $fill_cells
check_placement -verbose
global_connect

# Every start cell keeps its master and place from here on, and so does every net of 1.0: the resizer
# cannot buffer in front of a load that is kept (RSZ-3006), so repair works on the patch's own nets.
set kept 0
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && ![[$inst getMaster] isFiller]} {
    $inst setDoNotTouch 1
    incr kept
  }
}
set kept_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || ![dict exists $start_nets [$net getName]]} continue
  $net setDoNotTouch 1
  incr kept_nets
}
puts $report "start cells kept from change $kept, nets $kept_nets"
close $report

write_db $build/route.odb
extract_corners {slow fast}
set ::clock_tree_built 1
read_constraints
report_stage patch
