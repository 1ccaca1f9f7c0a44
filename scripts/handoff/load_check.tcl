set handoff $::env(HANDOFF_DIR)
set report [file dirname $handoff]/load_check.txt
set block [file tail $handoff]
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corners {slow typ fast}
file delete $report

proc require_file {path} {
  if {![file isfile $path] || [file size $path] == 0} { error "load check: $path is missing or empty" }
  return $path
}

# views as the chip reads them: technology and cells from the kit, the block from its hand-off
set lefs [list $platform_dir/lef/sg13g2_tech.lef $platform_dir/lef/sg13g2_stdcell.lef $handoff/$block.lef]
set libs [lmap corner $corners { string cat $handoff/${block}_$corner.lib }]
set loaded {}
foreach path [concat $lefs $libs [list $handoff/manifest.toml]] {
  lappend loaded [format "loaded %s (%d bytes)" $path [file size [require_file $path]]]
}
set channel [open $handoff/manifest.toml]
if {![regexp -line {^commit = "([^"]+)"} [read $channel] -> commit]} { error "load check: the manifest names no commit" }
close $channel

foreach path $lefs { read_lef $path }
set master [[ord::get_db] findMaster $block]
if {$master eq "NULL" || ![$master isBlock]} { error "load check: $block.lef holds no block $block" }
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set size [format "%.2f x %.2f um" [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]

# A corner's view that lacks an arc of another is read with a warning only, and the arc is then timed
# from the other corner's view, so every warning fails the check.
define_corners {*}$corners
foreach corner $corners path $libs {
  sta::redirect_string_begin
  read_liberty -corner $corner $path
  set log [sta::redirect_string_end]
  if {[regexp -line {^.*(WARNING|ERROR).*$} $log line]} { error "load check: $path: $line" }
}

# signal pins of the abstract, which every timing view must have too
set pins {}
foreach terminal [$master getMTerms] {
  if {[$terminal getSigType] in {POWER GROUND}} continue
  dict set pins [$terminal getName] [string tolower [$terminal getIoType]]
}
foreach corner $corners {
  set timed [lsort [lmap pin [get_lib_pins ${block}_$corner/$block/*] { get_name $pin }]]
  set missing [lmap name [dict keys $pins] { expr {$name in $timed ? [continue] : $name} }]
  if {[llength $missing]} { error "load check: ${block}_$corner.lib lacks [llength $missing] pins of the LEF: [lrange $missing 0 4]" }
}

# a wrapper that places the block as the chip does, one port for each bus
set buses {}
dict for {name direction} $pins {
  set bus [expr {[regexp {^(.*)\[(\d+)\]$} $name -> base bit] ? $base : $name}]
  set width [expr {[info exists bit] ? $bit + 1 : 0}]
  unset -nocomplain bit
  if {[dict exists $buses $bus]} { set width [expr {max($width, [lindex [dict get $buses $bus] 1])}] }
  dict set buses $bus [list $direction $width]
}
set ports {}
set connections {}
dict for {bus entry} $buses {
  lassign $entry direction width
  lappend ports "  $direction [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]$bus"
  lappend connections "    .$bus\($bus\)"
}
set wrapper [file dirname $handoff]/load_check_chip.v
set channel [open $wrapper w]
puts $channel "module ldec_chip (\n[join $ports ",\n"]\n);\n  $block u_block (\n[join $connections ",\n"]\n  );\nendmodule"
close $channel
read_verilog $wrapper
link_design ldec_chip

# The chip's clock reaches the block's pin with no tree of its own, so the arcs show as they stand in the
# views. An ideal clock would not do: the timer then takes the macro's clock tree path off every arc, and
# with three corners loaded it takes the slow view's at each of them.
create_clock -name clk -period 8.51 [get_ports clk]
set_propagated_clock [get_clocks clk]
set_output_delay -clock clk 0.0 [get_ports host_valid]
set_input_delay -clock clk 0.0 [get_ports {link_symbol[0]}]

set figures {}
foreach corner $corners {
  set arcs {}
  foreach {through side} {{-to host_valid} max {-to host_valid} min {-from {link_symbol[0]}} max {-from {link_symbol[0]}} min} {
    set ends [find_timing_paths {*}$through -path_delay $side -corner $corner]
    if {![llength $ends]} { error "load check: no $side path $through at $corner" }
    set end [lindex $ends 0]
    set slack [get_property $end slack]
    if {![string is double -strict $slack] || abs($slack) > 100} { error "load check: $through $side at $corner is unconstrained" }
    lappend arcs $slack
  }
  lassign $arcs output_max output_min input_max input_min
  lappend figures [format "%-5s %16.3f %16.3f %16.3f %16.3f" $corner \
    [expr {8.51 - $output_max}] $output_min [expr {8.51 - $input_max}] [expr {-$input_min}]]
}

set channel [open $report w]
puts $channel "hand-off of $block at commit $commit, loaded in a fresh session"
puts $channel [join $loaded "\n"]
puts $channel "block $block $size, [dict size $pins] signal pins in the LEF and in each timing view"
puts $channel "wrapper $wrapper, clk of 8.51 ns reaching u_block/clk at 0 ns"
puts $channel "arcs in ns: host_valid clock to output (max, min), link_symbol\[0\] setup and hold to clk"
puts $channel [format "%-5s %16s %16s %16s %16s" corner clk->host_valid "(min)" setup hold]
puts $channel [join $figures "\n"]
close $channel
