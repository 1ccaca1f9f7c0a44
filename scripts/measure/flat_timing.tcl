source scripts/measure/load.tcl
set report $::env(MEASURE_REPORT)

# the level of a path's start or end: the top or one of the partitions
proc level_of {pin} {
  set name [get_full_name $pin]
  if {[regexp {^(u_group[0-3])/} $name -> partition]} { return $partition }
  return top
}

# violating endpoints by the levels that their worst path joins, with the worst slack of each kind
proc path_levels {side} {
  set kinds {}
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
    set from [level_of [[[$path_end path] start_path] pin]]
    set to [level_of [$path_end pin]]
    if {$from eq $to} {
      set kind "inside $from"
    } elseif {$from eq "top" || $to eq "top"} {
      set kind "$from to $to"
    } else {
      set kind "between partitions"
    }
    set slack [expr {[$path_end slack] * 1e9}]
    if {[dict exists $kinds $kind]} {
      lassign [dict get $kinds $kind] count worst
      dict set kinds $kind [list [incr count] [expr {min($worst, $slack)}]]
    } else {
      dict set kinds $kind [list 1 $slack]
    }
  }
  return $kinds
}

set figures {}
set failed 0
foreach {check side} {setup max hold min} {
  set worst [expr {[sta::worst_slack_cmd $side] * 1e9}]
  set total [expr {[sta::total_negative_slack_cmd $side] * 1e9}]
  set violations [sta::endpoint_violation_count $side]
  set endpoints [sta::endpoint_count]
  if {$endpoints == 0} { error "measure: no timed endpoints" }
  lappend figures [format "flat %s %s %s wns_ns %.3f tns_ns %.2f violating_endpoints %d endpoints %d" \
    $mode $corner $check $worst $total $violations $endpoints]
  if {$worst < 0} { set failed 1 }
  set kinds [path_levels $side]
  foreach kind [lsort [dict keys $kinds]] {
    lappend figures [format "flat %s %s %s %s: %d violating, worst %.3f ns" $mode $corner $check $kind {*}[dict get $kinds $kind]]
  }
}

# worst path through each port group of the partitions, against the partition's budgets
set port_groups {
  link_inputs {link_symbol[*] link_valid[*]}
  link_busy {link_busy[*]}
  egress {out_valid out_last out_data[*] out_desc[*]}
  north_inputs {out_ready busy_in}
  ring_inputs {ring_in_data[*] ring_in_frame}
  ring_outputs {ring_out_data[*] ring_out_frame}
  scan_inputs {scan_in[*]}
  scan_outputs {scan_out[*]}
  resets {rst_n ring_rst_n}
}
foreach {group ports} $port_groups {
  set pins {}
  foreach partition $partitions {
    foreach port $ports { lappend pins {*}[get_pins $partition/$port] }
  }
  foreach {check side} {setup max hold min} {
    set path_ends [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {![llength $path_ends]} {
      lappend figures [format "flat %s %s boundary %s %s: no path" $mode $corner $group $check]
      continue
    }
    set path_end [lindex $path_ends 0]
    lappend figures [format "flat %s %s boundary %s %s %.3f ns, %s to %s" $mode $corner $group $check \
      [expr {[$path_end slack] * 1e9}] [get_full_name [[[$path_end path] start_path] pin]] [get_full_name [$path_end pin]]]
  }
}

if {$::env(TOP_PARASITICS) eq "placement"} {
  lappend figures "flat $mode $corner top_parasitics placement_estimate"
}

# worst paths in full, then the worst endpoints of each group
set paths [file rootname $report].paths
set channel [open $paths w]
puts $channel [join $figures "\n"]
close $channel
foreach side {max min} {
  report_checks -path_delay $side -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $paths
  report_checks -path_delay $side -group_path_count 20 -format end -digits 3 >> $paths
}

set channel [open $report w]
puts $channel [join $figures "\n"]
close $channel
exit $failed
