set top ldec_top
set blocks {ldec_group}
set sram RM_IHPSG13_2P_512x32_c2_bm_bist

# synthesis
set clock_period_ps 8510
# the east end's reset synchroniser and the busy repeaters would otherwise merge with their equals
set keep_registers {u_core_reset.stage* u_east_reset.stage* u_busy_control.busy_repeat u_busy_control.group_busy}

# floorplan
set utilization 0.50
set core_margin 20.0

# The link ports' buffers and diodes stand in rows between the south pins and the partitions, which with
# the partitions' 10 um halo leaves two whole rows. The south margin gives up 15 um of its 19 um for them,
# and the north strip the rest.
set core_margin_south 3.78
set link_strip 18.90
set partition_channel 39.84
set partition_west_room 60.0
set bank_gap 120.0
# The block buffer's nets reach the srams' pins only through the channels and the east column, since the
# srams block Metal1 to Metal4 and their straps most of Metal5. With channels of 48 um and a column of
# 60 um, global routing overflowed 24,000 times in the bank.
set bank_east_column 120.0
set sram_halo 10.0
set sram_channel 96.0
# The strip carries every partition's bus east over the partitions, which block Metal1 to Metal5: 477
# nets cross it between the third and fourth partition. At 120 um its horizontal tracks, less the
# global router's reserve, held 389 of them, so 176 um leave about a fifth spare.
set north_strip_min 176.0

# power grid
set grid_layers {TopMetal1 TopMetal2}
set supply_pin_layer TopMetal2

# routing
set min_routing_layer Metal2
set max_routing_layer Metal5

# scan
set scan_chains {clk 4 ring_clk 1}
set sync_first_stage {*.stage1_reg}

# placement; the partitions and srams cover most of the die, so the routability estimate reads most
# tiles as overflowed and its inflation moved the east logic from run to run
set place_density 0.60
set place_routability 0

# Global placement leaves a few cells on the macros, up to 1 mm from a free row: in the 20 um gaps between
# bank columns, and ties inside a partition.
set place_displacement {2000 1000}

# scan order after placement: every top chain leaves its scan pin at the north-west, runs east and comes
# back. Each clock's flops are cut into two lanes a chain, by depth below the core's top in the north strip
# and by x east of the last partition. A chain runs out along its first lane and back along its second in
# steps of 20 um, and the last lane ends with the flops west of the partitions, down one half of that room
# and up the other, so that no hop crosses the die.
proc scan_path_key {inst} {
  global scan_path
  if {![info exists scan_path]} { scan_path_lanes }
  set domain [scan_path_domain $inst]
  lassign [scan_path_place $inst] part along across
  set lanes [dict get $scan_path $domain lanes]
  if {$part eq "west"} {
    lassign [dict get $scan_path west] middle top
    if {$along >= $middle} {
      return [format "%02d %06d %012d" [expr {$lanes - 1}] 100001 $across]
    }
    return [format "%02d %06d %012d" [expr {$lanes - 1}] 100002 [expr {$top - $across}]]
  }
  set lane 0
  foreach edge [dict get $scan_path $domain $part] {
    if {$across > $edge} { incr lane }
  }
  set step [expr {$along / 20000}]
  if {$lane % 2} { set step [expr {100000 - $step}] }
  if {$step % 2} { set across [expr {-$across}] }
  return [format "%02d %06d %012d" $lane $step [expr {$across + 100000000}]]
}

# cells other than flops, such as tie loads, take the first clock's lanes
proc scan_path_domain {inst} {
  global scan_chains
  set clock [$inst findITerm CLK]
  if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
    set domain [clock_source [$clock getNet]]
    if {[dict exists $scan_chains $domain]} { return $domain }
  }
  return [lindex $scan_chains 0]
}

proc scan_path_place {inst} {
  global scan_path
  lassign [dict get $scan_path bounds] west turn top
  lassign [$inst getLocation] x y
  if {$x < $west} { return [list west $x [expr {$top - $y}]] }
  if {$x < $turn} { return [list strip $x [expr {$top - $y}]] }
  return [list east [expr {$turn + $top - $y}] [expr {$x - $turn}]]
}

proc scan_path_lanes {} {
  global scan_path scan_chains blocks
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set west [$core xMax]
  set turn 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $blocks} {
      set west [expr {min($west, [[$inst getBBox] xMin])}]
      set turn [expr {max($turn, [[$inst getBBox] xMax])}]
    }
  }
  set scan_path [dict create bounds [list $west $turn [$core yMax]]]
  dict set scan_path west [list [expr {([$core xMin] + $west) / 2}] [expr {[$core yMax] - [$core yMin]}]]

  # lanes of equal count, the last one short by the flops that it collects west of the partitions
  set across {}
  foreach flop [scan_flops] {
    lassign [scan_path_place $flop] part along distance
    dict lappend across [scan_path_domain $flop] $part $distance
  }
  foreach {domain chains} $scan_chains {
    set lanes [expr {2 * $chains}]
    dict set scan_path $domain lanes $lanes
    set parts {west {} strip {} east {}}
    if {[dict exists $across $domain]} {
      foreach {part distance} [dict get $across $domain] { dict lappend parts $part $distance }
    }
    set total [expr {[llength [join [dict values $parts]]]}]
    set placed [expr {max(1, $total - [llength [dict get $parts west]])}]
    foreach part {strip east} {
      set sorted [lsort -integer [dict get $parts $part]]
      set edges {}
      for {set lane 1} {$lane < $lanes} {incr lane} {
        set share [expr {min(1.0, double($lane) * $total / $lanes / $placed)}]
        lappend edges [lindex $sorted [expr {min([llength $sorted] - 1, int($share * [llength $sorted]))}]]
      }
      dict set scan_path $domain $part $edges
    }
  }
}
