proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { lappend flops $inst }
  }
  return $flops
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# clock port behind a register, through clock gates and buffers
proc clock_source {net} {
  while {1} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} { set input [$driver findITerm A] }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
}

# a synchroniser's first stage is followed by its own second stage, so that its output reaches nothing else
proc scan_units {flops} {
  global sync_first_stage
  set second {}
  foreach flop $flops {
    if {![string match $sync_first_stage [$flop getName]]} continue
    foreach iterm [[output_net $flop Q] getITerms] {
      if {[[$iterm getMTerm] getName] eq "D" && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
        dict set second [$flop getName] [$iterm getInst]
      }
    }
  }
  set paired [lmap stage [dict values $second] { $stage getName }]
  set units {}
  foreach flop $flops {
    if {[$flop getName] in $paired} continue
    if {[dict exists $second [$flop getName]]} {
      lappend units [list $flop [dict get $second [$flop getName]]]
    } else {
      lappend units [list $flop]
    }
  }
  return $units
}

# by name before placement, after it in the level's own order or in a serpentine of 20 um bands
proc scan_key {inst order} {
  if {$order eq "name"} { return [$inst getName] }
  if {[llength [info procs ::scan_path_key]]} { return [scan_path_key $inst] }
  lassign [$inst getLocation] x y
  set band [expr {int($y / 20000)}]
  if {$band % 2} { set x [expr {-$x}] }
  return [format "%06d %012d" $band [expr {$x + 100000000}]]
}

proc scan_stitch {order} {
  global scan_chains
  set block [ord::get_db_block]
  set enable [[$block findBTerm scan_en] getNet]
  set domains {}
  foreach flop [scan_flops] {
    [$flop findITerm SCE] connect $enable
    dict lappend domains [clock_source [[$flop findITerm CLK] getNet]] $flop
  }
  foreach domain [dict keys $domains] {
    if {![dict exists $scan_chains $domain]} { error "scan: registers on $domain, which has no chains" }
  }

  set chain 0
  set lengths {}
  foreach {domain count} $scan_chains {
    set keyed [lmap unit [scan_units [dict get $domains $domain]] { list [scan_key [lindex $unit 0] $order] $unit }]
    set units [lmap pair [lsort -index 0 $keyed] { lindex $pair 1 }]
    set total [llength [dict get $domains $domain]]
    set placed 0
    for {set part 0} {$part < $count} {incr part} {
      set limit [expr {($part + 1) * $total / $count}]
      set input [$block findBTerm "scan_in\[$chain\]"]
      set previous [$input getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $input connect $previous
      }
      set length 0
      while {[llength $units] && ($placed < $limit || $length == 0)} {
        set units [lassign $units unit]
        foreach flop $unit {
          set data [$flop findITerm SCD]
          $data disconnect
          $data connect $previous
          set previous [output_net $flop Q]
          incr placed
          incr length
        }
      }
      scan_drive_output $chain $previous
      lappend lengths "$domain:$length"
      incr chain
    }
  }
  puts "scan chains ($order): $lengths"
}

# The output port takes the chain's last register. The cells that drove it from a tie are removed, since a
# net that keeps the port's name would still drive the port in a written netlist.
proc scan_drive_output {chain net} {
  set block [ord::get_db_block]
  set output [$block findBTerm "scan_out\[$chain\]"]
  set old [$output getNet]
  if {$old ne "NULL" && $old ne $net} {
    $output disconnect
    remove_unloaded $old
  }
  $output connect $net
}

proc remove_unloaded {net} {
  if {[llength [$net getBTerms]]} return
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} return
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} return
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL" && [$other getNet] ne $net} return
    }
    lappend drivers $inst
  }
  set inputs {}
  foreach inst $drivers {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] { remove_unloaded $input }
}
