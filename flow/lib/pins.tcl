# spread pins evenly over a stretch of one die edge, on the layer's tracks
proc place_pin_row {names edge from to layer} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [expr {[$die xMax] / double($dbu)}]
  set height [expr {[$die yMax] / double($dbu)}]
  set pitch [expr {$edge in {north south} ? 0.48 : 0.42}]
  set step [expr {($to - $from) / double([llength $names])}]
  if {$step < 2 * $pitch} { error "pins: [llength $names] pins do not fit on $edge between $from and $to" }
  set index 0
  foreach name $names {
    set along [expr {round(($from + ($index + 0.5) * $step) / $pitch) * $pitch}]
    switch $edge {
      north { set location [list $along $height]; set size {0.2 1.0} }
      south { set location [list $along 0]; set size {0.2 1.0} }
      west { set location [list 0 $along]; set size {1.0 0.2} }
      east { set location [list $width $along]; set size {1.0 0.2} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
    incr index
  }
}

proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} { lappend bits "$name\[$i\]" }
  return $bits
}
