proc um2 {area dbu} { return [expr {double($area) / $dbu / $dbu}] }

# area covered by a set of boxes {x0 y0 x1 y1}, overlaps counted once
proc union_area {boxes} {
  set xs [lsort -real -unique [concat {*}[lmap box $boxes { list [lindex $box 0] [lindex $box 2] }]]]
  set ys [lsort -real -unique [concat {*}[lmap box $boxes { list [lindex $box 1] [lindex $box 3] }]]]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set x [expr {([lindex $xs $i] + [lindex $xs [expr {$i + 1}]]) / 2.0}]
      set y [expr {([lindex $ys $j] + [lindex $ys [expr {$j + 1}]]) / 2.0}]
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
          set area [expr {$area + ([lindex $xs [expr {$i + 1}]] - [lindex $xs $i]) * ([lindex $ys [expr {$j + 1}]] - [lindex $ys $j])}]
          break
        }
      }
    }
  }
  return $area
}

set figures {}
foreach {level path} [list ldec_group $::env(GROUP_ODB) ldec_top $::env(TOP_ODB)] {
  if {$path eq "" || ![file isfile $path]} { error "measure: database '$path' is missing" }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  if {$block eq "NULL" || [$block getName] ne $level} { error "measure: $path does not hold $level" }
  set dbu [$block getDbUnitsPerMicron]

  # the level's macro halo, as its floorplan cuts the rows
  source flow/$level/setup.tcl
  set halo [expr {round($sram_halo * $dbu)}]

  set core [$block getCoreArea]
  set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  set cell_area 0.0
  set keepouts {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    if {[$master isBlock]} {
      set box [$inst getBBox]
      lappend keepouts [list [expr {max([$core xMin], [$box xMin] - $halo)}] [expr {max([$core yMin], [$box yMin] - $halo)}] \
        [expr {min([$core xMax], [$box xMax] + $halo)}] [expr {min([$core yMax], [$box yMax] + $halo)}]]
      continue
    }
    set cell_area [expr {$cell_area + [um2 [expr {[$master getWidth] * [$master getHeight]}] $dbu]}]
  }
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [um2 [expr {[$box dx] * [$box dy]}] $dbu]}]
  }
  if {$cell_area == 0 || $row_area == 0} { error "measure: $path has no standard cells or no rows" }
  set core_area [um2 [expr {[$core dx] * [$core dy]}] $dbu]
  set macro_area [um2 [union_area $keepouts] $dbu]
  set free_area [expr {$core_area - $macro_area}]
  lappend figures [format "utilization %s %s: cells %.0f um2, core %.0f um2, %d macros with %.1f um halos %.0f um2, rows %.0f um2" \
    $level $path $cell_area $core_area [llength $keepouts] $sram_halo $macro_area $row_area]
  lappend figures [format "utilization %s core_less_macros_pct %.1f rows_pct %.1f" $level \
    [expr {100.0 * $cell_area / $free_area}] [expr {100.0 * $cell_area / $row_area}]]
}

set channel [open $::env(MEASURE_REPORT) w]
puts $channel [join $figures "\n"]
close $channel
puts [join $figures "\n"]
