source scripts/measure/load.tcl
set report $::env(MEASURE_REPORT)

proc stats {times} {
  if {![llength $times]} { error "measure: a clock group has no sinks" }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]]
}

proc in_ns {corners} { return [expr {[lindex [dict values $corners] 0] * 1e9}] }

set figures {}
set failed 0
proc judge {text value limit} {
  global figures failed
  set verdict [expr {$value <= $limit ? "met" : "MISSED"}]
  if {$verdict eq "MISSED"} { set failed 1 }
  lappend figures [format "%s %.3f ns, at most %.2f: %s" $text $value $limit $verdict]
}

# arrival of clk at every flop and sram clock pin, midway between the early and the late arrival
set latencies [::clock_arrival::latencies]
if {![dict exists $latencies clk]} { error "measure: clk reaches no register" }
set flops {}
set srams {}
set all {}
dict for {pin corners} [dict get $latencies clk] {
  set name [get_full_name $pin]
  set time [in_ns $corners]
  set level [expr {[regexp {^(u_group[0-3])/} $name -> partition] ? $partition : ($scope eq "flat" ? "top" : "partition")}]
  if {[string match RM_IHPSG13_* [[[$pin instance] cell] name]]} {
    dict lappend srams $level [list $name $time]
  } else {
    dict lappend flops $level $time
  }
  lappend all $time
}

if {$scope eq "partition"} {
  lassign [stats [dict get $flops partition]] mean earliest latest count
  set sram_times [lmap entry [dict get $srams partition] { lindex $entry 1 }]
  set lead [expr {$mean - [tcl::mathfunc::min {*}$sram_times]}]
  lappend figures [format "partition %s insertion_ns %.3f spread_ns %.3f earliest_ns %.3f latest_ns %.3f sram_lead_ns %.3f flops %d sram_pins %d" \
    $corner $mean [expr {$latest - $earliest}] $earliest $latest $lead $count [llength $sram_times]]
  foreach entry [dict get $srams partition] { lappend figures [format "partition %s sram %s %.3f" $corner {*}$entry] }

  # the insertion that the top's tree was balanced to, from the partition's final stage
  set stated_file $::env(GROUP_CLOCK_FIGURES)
  require_file $stated_file "stated partition insertion"
  set channel [open $stated_file]
  set text [read $channel]
  close $channel
  if {![regexp -line "^$corner insertion_ns (\[0-9.\]+)" $text -> stated]} {
    error "measure: $stated_file states no $corner insertion"
  }
  if {$corner eq "slow"} { judge "partition slow insertion P" $mean 2.0 }
  judge [format "partition %s insertion P against the stated %.3f ns, off by" $corner $stated] [expr {abs($mean - $stated)}] 0.1
  judge "partition $corner sram clock lead over the flops" $lead 0.15
} else {
  foreach level [concat $partitions top] {
    lassign [stats [dict get $flops $level]] mean earliest latest count
    lappend figures [format "flat %s %s flops mean_ns %.3f earliest_ns %.3f latest_ns %.3f count %d" \
      $corner $level $mean $earliest $latest $count]
    dict set means $level $mean
  }

  # the partition pin's arrival, read at the first cells behind it
  foreach partition $partitions {
    set times {}
    foreach pin [get_pins -of_objects [get_nets $partition/clk]] {
      if {[get_property $pin direction] ne "input" || [get_property $pin is_hierarchical]} continue
      set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      if {[dict exists $arrival clk]} { lappend times [in_ns [dict get $arrival clk]] }
    }
    if {![llength $times]} { error "measure: no arrival of clk behind $partition/clk" }
    set pin_time [tcl::mathfunc::min {*}$times]
    dict set pin_times $partition $pin_time
    lappend figures [format "flat %s %s clock pin T_ns %.3f partition insertion P_ns %.3f" \
      $corner $partition $pin_time [expr {[dict get $means $partition] - $pin_time}]]
  }
  lassign [stats [dict values $pin_times]] mean earliest latest
  lappend figures [format "flat %s partition clock pins T_ns mean %.3f spread %.3f" $corner $mean [expr {$latest - $earliest}]]

  # the block buffer holds its srams and no flop, so its insertion is that of their clock pins
  foreach level [dict keys $srams] {
    set times {}
    foreach entry [dict get $srams $level] {
      if {$level ne "top" || [string match u_block_buffer.* [lindex $entry 0]]} { lappend times [lindex $entry 1] }
    }
    lassign [stats $times] mean earliest latest count
    lappend figures [format "flat %s %s sram pins mean_ns %.3f earliest_ns %.3f latest_ns %.3f count %d" \
      $corner [expr {$level eq "top" ? "u_block_buffer" : $level}] $mean $earliest $latest $count]
  }

  dict for {level entries} $srams {
    foreach entry $entries {
      lassign $entry name time
      lappend figures [format "flat %s sram %s %.3f ns, %+.3f against its level's flops" \
        $corner $name $time [expr {$time - [dict get $means $level]}]]
    }
  }
  lassign [stats $all] mean earliest latest count
  lappend figures [format "flat %s clk sinks %d earliest_ns %.3f latest_ns %.3f" $corner $count $earliest $latest]
  judge "flat $corner clk skew, srams included," [expr {$latest - $earliest}] 0.8
  judge "flat $corner largest insertion" $latest 5.1

  # the register ring's own tree, asynchronous to clk
  if {![dict exists $latencies ring_clk]} { error "measure: ring_clk reaches no register" }
  set ring {}
  dict for {pin corners} [dict get $latencies ring_clk] {
    set level [expr {[regexp {^(u_group[0-3])/} [get_full_name $pin] -> partition] ? $partition : "top"}]
    dict lappend ring $level [in_ns $corners]
    dict lappend ring all [in_ns $corners]
  }
  foreach level [concat $partitions top all] {
    lassign [stats [dict get $ring $level]] mean earliest latest count
    lappend figures [format "flat %s ring_clk %s flops mean_ns %.3f earliest_ns %.3f latest_ns %.3f skew_ns %.3f count %d" \
      $corner $level $mean $earliest $latest [expr {$latest - $earliest}] $count]
  }
  if {$::env(TOP_PARASITICS) eq "placement"} { lappend figures "flat $corner top_parasitics placement_estimate" }
}

set channel [open $report w]
puts $channel [join $figures "\n"]
close $channel
puts [join $figures "\n"]
exit $failed
