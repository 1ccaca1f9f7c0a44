read_db $::env(SCAN_ODB)
set block [ord::get_db_block]
set failures {}
proc fail {message} { lappend ::failures $message }

# chain lengths of the hardened partition, by its own scan_out index
set block_chains {}
if {[info exists ::env(SCAN_BLOCK_CHAINS)] && $::env(SCAN_BLOCK_CHAINS) ne ""} {
  set channel [open $::env(SCAN_BLOCK_CHAINS)]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^chain (\d+) length (\d+)} $line -> index length]} { dict set block_chains $index $length }
  }
  close $channel
}

proc scan_flop {inst} { string match sg13g2_sdfrbpq_* [[$inst getMaster] getName] }

# The walk runs backwards from scan_out, since a net has one driver, and passes only buffers and
# delay cells, so that an inverting chain stops it. A partition adds its own chain's length.
proc trace_chain {index} {
  global block block_chains
  set output [$block findBTerm "scan_out\[$index\]"]
  if {$output eq "NULL"} { error "no port scan_out\[$index\]" }
  set net [$output getNet]
  set flops {}
  set length 0
  set blocks {}
  while {1} {
    if {$net eq "NULL"} { error "chain $index is open after $length flops" }
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { lappend drivers $iterm }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { lappend drivers $bterm }
    }
    if {[llength $drivers] != 1} { error "chain $index: net [$net getName] has [llength $drivers] drivers" }
    set driver [lindex $drivers 0]
    if {[string match *dbBTerm* $driver]} {
      if {[$driver getName] ne "scan_in\[$index\]"} { error "chain $index starts at [$driver getName]" }
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set pin [[$driver getMTerm] getName]
    if {[scan_flop $inst] && $pin eq "Q"} {
      if {[dict exists $flops [$inst getName]]} { error "chain $index loops at [$inst getName]" }
      dict set flops [$inst getName] 1
      incr length
      set net [[$inst findITerm SCD] getNet]
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_out\[(\d+)\]$} $pin -> inner]} {
      if {![dict exists $block_chains $inner]} { error "chain $index passes [$inst getName] chain $inner, whose length is unknown" }
      incr length [dict get $block_chains $inner]
      lappend blocks "[$inst getName]:$inner"
      set net [[$inst findITerm "scan_in\[$inner\]"] getNet]
    } else {
      error "chain $index is driven by $master [$inst getName] pin $pin after $length flops"
    }
  }
  if {$length == 0} { error "chain $index holds no flops" }
  return [list $length [dict keys $flops] $blocks]
}

# the flop at a fraction of a chain's length from scan_in
proc chain_flop {chains index fraction} {
  set flops [lreverse [lindex [dict get $chains $index] 1]]
  return [[ord::get_db_block] findInst [lindex $flops [expr {int([llength $flops] * $fraction)}]]]
}

proc tie_low {} {
  set block [ord::get_db_block]
  set net [$block findNet scan_selftest_low]
  if {$net ne "NULL"} { return $net }
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] scan_selftest_tie]
  set net [odb::dbNet_create $block scan_selftest_low]
  [$tie findITerm L_LO] connect $net
  return $net
}

proc move_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $net
  puts "scan self-test: [$inst getName] $pin now on [$net getName]"
}

set ports 0
set inputs 0
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_out\[\d+\]$} [$bterm getName]]} { incr ports }
  if {[regexp {^scan_in\[\d+\]$} [$bterm getName]]} { incr inputs }
}
if {$ports == 0 || $ports != $inputs} { fail "$inputs scan_in and $ports scan_out ports" }

# self-test: damage chains of the database in memory before the trace and the netlist
if {[info exists ::env(SCAN_BREAK)] && $::env(SCAN_BREAK) ne ""} {
  set intact {}
  for {set index 0} {$index < $ports} {incr index} { dict set intact $index [trace_chain $index] }
  foreach damage $::env(SCAN_BREAK) {
    lassign [split $damage :] kind index other
    switch $kind {
      tie { move_pin [chain_flop $intact $index 0.5] SCD [tie_low] }
      clock { move_pin [chain_flop $intact $index 0.5] CLK [tie_low] }
      enable { move_pin [chain_flop $intact $index 0.5] SCE [tie_low] }
      domain { move_pin [chain_flop $intact $index 0.5] CLK [[[chain_flop $intact $other 0.5] findITerm CLK] getNet] }
      swap {
        set first [chain_flop $intact $index 0.33]
        set second [chain_flop $intact $index 0.67]
        set first_net [[$first findITerm SCD] getNet]
        move_pin $first SCD [[$second findITerm SCD] getNet]
        move_pin $second SCD $first_net
      }
      default { error "unknown damage $damage" }
    }
  }
}

# every chain, then every scan flop on exactly one of them
set on_chain {}
set used_blocks {}
set channel [open $::env(SCAN_CHAINS) w]
for {set index 0} {$index < $ports} {incr index} {
  if {[catch {trace_chain $index} result]} {
    fail $result
    continue
  }
  lassign $result length flops blocks
  foreach flop $flops {
    if {[dict exists $on_chain $flop]} { fail "$flop is on chains [dict get $on_chain $flop] and $index" }
    dict set on_chain $flop $index
  }
  foreach part $blocks {
    if {$part in $used_blocks} { fail "partition chain $part is on two top chains" }
    lappend used_blocks $part
  }
  set line "chain $index length $length flops [llength $flops]"
  if {[llength $blocks]} { append line " through $blocks" }
  puts $channel $line
  puts "scan: $line"
}
close $channel

set total 0
set missing {}
foreach inst [$block getInsts] {
  if {![scan_flop $inst]} continue
  incr total
  if {![dict exists $on_chain [$inst getName]]} { lappend missing [$inst getName] }
}
if {[llength $missing]} { fail "[llength $missing] of $total scan flops are on no chain, [lindex $missing 0] first" }

# each partition chain on a top chain of its own
set partition_chains 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[string match {scan_out\[*\]} [$mterm getName]]} { incr partition_chains }
  }
}
if {[llength $used_blocks] != $partition_chains} { fail "[llength $used_blocks] of $partition_chains partition chains reach the top's pins" }

# a net that keeps a port's name without being its net joins the port in a written netlist
foreach bterm [$block getBTerms] {
  set named [$block findNet [$bterm getName]]
  if {$named ne "NULL" && $named ne [$bterm getNet]} {
    fail "net [$bterm getName] is not the port's net ([[$bterm getNet] getName]), but a written netlist joins them"
  }
}

# Placement names each tie cell and its net alike, which Verilator refuses. The final stage renames
# them too, so this matters only for a database from an earlier stage.
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} { $net rename "[$net getName]_net" }
}
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_* sg13g2_antenna*} $::env(SCAN_NETLIST)

foreach message $failures { puts "scan: FAIL $message" }
if {[llength $failures]} { exit 1 }
puts "scan: [dict size $on_chain] of $total scan flops on $ports chains"
