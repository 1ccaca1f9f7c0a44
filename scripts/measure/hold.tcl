proc open_level {path} {
  if {$path eq "" || ![file isfile $path]} { error "measure: database '$path' is missing" }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  if {$block eq "NULL"} { error "measure: $path holds no design" }
  return $block
}

# hold cells are named by repair_timing -hold; fillers and decaps are no standard cells here
proc hold_area {level path} {
  set block [open_level $path]
  if {[$block getName] ne $level} { error "measure: $path holds [$block getName], not $level" }
  set dbu [$block getDbUnitsPerMicron]
  set cell_area 0.0
  set hold_area 0.0
  set masters {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
      dict incr masters [$master getName]
    }
  }
  if {$cell_area == 0} { error "measure: $path has no standard cells" }
  set count [tcl::mathop::+ 0 {*}[dict values $masters]]
  return [list $hold_area $cell_area $count $masters]
}

set figures {}
set failed 0
proc judge {name hold_area cell_area} {
  global figures failed
  set share [expr {100.0 * $hold_area / $cell_area}]
  set verdict [expr {$share < 10.0 ? "met" : "MISSED"}]
  if {$verdict eq "MISSED"} { set failed 1 }
  lappend figures [format "hold %s hold_area_um2 %.0f cell_area_um2 %.0f share_pct %.2f, under 10: %s" \
    $name $hold_area $cell_area $share $verdict]
}

set total_hold 0.0
set total_cells 0.0
foreach {level path copies} [list ldec_group $::env(GROUP_ODB) 4 ldec_top $::env(TOP_ODB) 1] {
  lassign [hold_area $level $path] hold_area cell_area count masters
  if {$count} {
    lappend figures [format "hold %s %s: %d hold cells (%s)" $level $path $count \
      [join [lmap {master number} $masters { concat $number $master }] ", "]]
  } else {
    lappend figures "hold $level $path: no hold cells, which is expected only before hold repair"
  }
  judge $level $hold_area $cell_area
  set total_hold [expr {$total_hold + $copies * $hold_area}]
  set total_cells [expr {$total_cells + $copies * $cell_area}]
}
judge "design (partition four times)" $total_hold $total_cells

set channel [open $::env(MEASURE_REPORT) w]
puts $channel [join $figures "\n"]
close $channel
puts [join $figures "\n"]
exit $failed
