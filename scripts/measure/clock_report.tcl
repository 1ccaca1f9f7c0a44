set work $::env(MEASURE_WORK)
set report $work/clock_report.txt
set corners {slow fast}
set partitions {u_group0 u_group1 u_group2 u_group3}
file delete $report

foreach corner $corners {
  set path $work/clocks_flat_$corner.txt
  if {![file isfile $path] || [file size $path] == 0} { error "clock report: $path is missing or empty" }
  set channel [open $path]
  dict set text $corner [read $channel]
  close $channel
}

# one figure of one corner's flat measurement, which must be there
proc figure {corner pattern} {
  global text
  set matches [regexp -inline -line "^flat $corner $pattern" [dict get $text $corner]]
  if {![llength $matches]} { error "clock report: no line 'flat $corner $pattern' in clocks_flat_$corner.txt" }
  return [lrange $matches 1 end]
}

proc row {label values} { return [format "%-44s %-30s %s" $label {*}$values] }
set number {([0-9.+-]+)}
set lines {}

# the run
set commit [string trim [exec git rev-parse HEAD]]
if {[string trim [exec git status --porcelain]] ne ""} { append commit -dirty }
set release [expr {[info exists ::env(RELEASE)] ? $::env(RELEASE) : "1.0"}]
lappend lines "Flat clock report of grudziadz-ldec release $release, both levels, func mode" "measured from the checkout at commit $commit"
foreach variable {GROUP_ODB TOP_ODB} {
  set database $::env($variable)
  if {![file isfile $database]} { error "clock report: database '$database' is missing" }
  set digest [string range [lindex [exec sha256sum $database] 0] 0 15]
  lappend lines [format "database %s, written %s, sha256 %s" $database \
    [clock format [file mtime $database] -format "%Y-%m-%d %H:%M:%S" -timezone :UTC] $digest]
}
lappend lines "parasitics $::env(GROUP_SIGNOFF)/parasitics and $::env(TOP_SIGNOFF)/parasitics, top $::env(TOP_PARASITICS)"
lappend lines "insertion delay in ns from the clk pin, the mean of early and late arrival; min/mean/max over the registers" ""

# partitions
lappend lines [row "clk" $corners]
foreach partition $partitions {
  set cells {}
  set flops {}
  foreach corner $corners {
    lassign [figure $corner "$partition clock pin T_ns $number partition insertion P_ns $number"] pin through
    lassign [figure $corner "$partition flops mean_ns $number earliest_ns $number latest_ns $number count (\\d+)"] mean earliest latest count
    lappend cells [format "%.3f" $pin]
    lappend flops [format "%.3f/%.3f/%.3f" $earliest $mean $latest]
    lappend inside [format "%.3f" $through]
  }
  lappend lines [row "$partition/clk pin" $cells] [row "$partition flops ($count)" $flops] [row "$partition insertion P, flops' mean less pin" $inside]
  unset inside
}

# top and block buffer
set cells {}
foreach corner $corners {
  lassign [figure $corner "top flops mean_ns $number earliest_ns $number latest_ns $number count (\\d+)"] mean earliest latest count
  lappend cells [format "%.3f/%.3f/%.3f" $earliest $mean $latest]
}
lappend lines [row "top flops ($count)" $cells]
foreach level [concat $partitions u_block_buffer] {
  set cells {}
  foreach corner $corners {
    lassign [figure $corner "$level sram pins mean_ns $number earliest_ns $number latest_ns $number count (\\d+)"] mean earliest latest count
    lappend cells [format "%.3f/%.3f/%.3f" $earliest $mean $latest]
  }
  lappend lines [row "$level sram clock pins ($count)" $cells]
}

# srams, both ports of each macro
lappend lines "" [row "sram clock pins A_CLK, B_CLK" $corners]
set found [regexp -all -inline -line {^flat slow sram (\S+)/[AB]_CLK} [dict get $text slow]]
set macros [lsort -unique -dictionary [lmap {line macro} $found { set macro }]]
if {[llength $macros] != 16} { error "clock report: [llength $macros] srams in the slow measurement, not 16" }
foreach macro $macros {
  set cells {}
  foreach corner $corners {
    set times {}
    foreach port {A_CLK B_CLK} {
      lassign [figure $corner "sram [string map {[ \\[ ] \\] . \\.} $macro]/$port $number ns, $number against"] time offset
      lappend times [format "%.3f" $time]
    }
    lappend cells "[join $times {, }] ($offset)"
  }
  lappend lines [row [string map {.u_macro ""} $macro] $cells]
}
lappend lines "(in brackets: the B port against the mean of its level's flops)"

# flat skew and insertion
lappend lines "" [row "core domain, flops and srams" $corners]
set cells {}
set skews {}
set verdicts {}
foreach corner $corners {
  lassign [figure $corner "clk sinks (\\d+) earliest_ns $number latest_ns $number"] count earliest latest
  lappend cells [format "%.3f/%.3f" $earliest $latest]
  lassign [figure $corner "clk skew, srams included, $number ns, at most $number: (\\S+)"] skew limit verdict
  lappend skews [format "%.3f (%s)" $skew $verdict]
  lassign [figure $corner "largest insertion $number ns, at most $number: (\\S+)"] largest limit_insertion verdict
  lappend verdicts [format "%.3f (%s)" $largest $verdict]
}
lappend lines [row "earliest/latest of $count sinks" $cells] [row "skew, at most $limit" $skews] [row "largest insertion, at most $limit_insertion" $verdicts]

# ring clock
lappend lines "" [row "ring_clk" $corners]
foreach level [concat $partitions top all] {
  set cells {}
  foreach corner $corners {
    lassign [figure $corner "ring_clk $level flops mean_ns $number earliest_ns $number latest_ns $number skew_ns $number count (\\d+)"] \
      mean earliest latest skew count
    lappend cells [format "%.3f/%.3f/%.3f skew %.3f" $earliest $mean $latest $skew]
  }
  lappend lines [row "[expr {$level eq "all" ? "every ring flop" : "$level ring flops"}] ($count)" $cells]
}

set channel [open $report w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
