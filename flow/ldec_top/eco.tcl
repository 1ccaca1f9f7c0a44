# repair margins on the routed parasitics
set eco_slew_margin 20
set eco_cap_margin 20
set eco_setup_margin 0.1
set eco_hold_margin 0.05

# Edits by name go here, applied in the second round, which they call for. The block-buffer sram pins
# that the repair left over its slew limit on the database of r18 were tied through a shared tie's
# buffered net, which the clock stage now splits (split_sram_ties), so none is needed.
set eco_edits {}

# The clock stage balanced the top's own sinks on estimated wires; routed, they spread from 3.86 to
# 4.82 ns at the slow corner (r23's route), and the core domain's flat skew, partitions included, was
# 0.890 ns against 0.8. The first round delays the early sinks again on the routed arrivals, to within
# 0.70 ns of the latest sink at either level. The partitions' clock pins and the cells that feed them
# stay as they are, since the partitions' views were timed with them.
set eco_clock_spread 0.70
set eco_clock_step 0.10
set eco_clock_buffer sg13g2_buf_2
set eco_clock_passes 8
set partition_clock build/ldec_group/reports/final.clock

proc eco_clock_reference {} {
  global blocks partition_clock
  sta::worst_slack_cmd max
  set keep {}
  set latest 0.0
  set channel [open $partition_clock]
  set text [read $channel]
  close $channel
  if {![regexp {slow insertion_ns \S+ spread_ns \S+ earliest_ns \S+ latest_ns (\S+)} $text -> inside]} {
    error "eco: no slow latest arrival in $partition_clock"
  }
  set partitions 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $blocks} continue
    set iterm [$inst findITerm clk]
    foreach cell [clock_drivers $iterm] { dict set keep $cell 1 }
    set times [::clock_arrival::at_vertex [lindex [[get_pins [$inst getName]/clk] vertices] 0] rise 1]
    if {![dict exists $times clk slow]} { error "eco: no arrival at [$inst getName]/clk" }
    set latest [expr {max($latest, [dict get $times clk slow] * 1e9 + $inside)}]
    incr partitions
  }
  if {$partitions != 4} { error "eco: $partitions partition clock pins" }
  puts [format "eco: partitions' latest flop at %.3f ns, %d clock cells kept" $latest [dict size $keep]]
  return [list $keep $latest]
}

# Buffers that a round adds are sized without their wires; sg13g2_buf_1 then drove 0.23 pF on a
# clock-gate enable (r23). The repairs of setup and slew use drive 2 and up.
set eco_repair_dont_use {sg13g2_buf_1}

# the buffer beside a driver that stays over its capacitance limit on the extracted wires
set eco_driver_buffer sg13g2_buf_4
