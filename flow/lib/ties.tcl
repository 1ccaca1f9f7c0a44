# one tie cell for each group of up to tie_fanout loads, neighbours by name before placement and by place after it.
# repair_tie_fanout accepts -max_fanout but still gives every load its own cell, so the groups are made here.
proc share_ties {master port order} {
  global tie_fanout
  set block [ord::get_db_block]
  set library_master [[ord::get_db] findMaster $master]

  set loads {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set net [[$inst findITerm $port] getNet]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $inst} { lappend loads [list [scan_key [$iterm getInst] $order] $iterm] }
      }
      if {[llength [$net getBTerms]]} { error "ties: $master drives port [[lindex [$net getBTerms] 0] getName]" }
      odb::dbNet_destroy $net
    }
    odb::dbInst_destroy $inst
  }
  set loads [lmap pair [lsort -index 0 $loads] { lindex $pair 1 }]

  set index 0
  for {set first 0} {$first < [llength $loads]} {incr first $tie_fanout} {
    set group [lrange $loads $first [expr {$first + $tie_fanout - 1}]]
    set tie [odb::dbInst_create $block $library_master "tie_${port}_$index"]
    set net [odb::dbNet_create $block "tie_${port}_$index"]
    [$tie findITerm $port] connect $net
    set x 0
    set y 0
    foreach iterm $group {
      $iterm connect $net
      lassign [[$iterm getInst] getLocation] load_x load_y
      incr x $load_x
      incr y $load_y
    }
    if {$order eq "placement"} {
      $tie setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $tie setPlacementStatus PLACED
    }
    incr index
  }
  puts "ties: $index $master cells for [llength $loads] loads, at most $tie_fanout each ($order)"
}
