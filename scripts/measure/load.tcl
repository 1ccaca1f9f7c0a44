set scope $::env(MEASURE_SCOPE)
set corner $::env(MEASURE_CORNER)
set mode $::env(SIGNOFF_MODE)
sta::set_thread_count [expr {[info exists ::env(MEASURE_THREADS)] ? $::env(MEASURE_THREADS) : 4}]
set corner_name [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set partitions {u_group0 u_group1 u_group2 u_group3}

# report output of a command into a variable; unlike with_output_to_variable, an error is passed on
proc capture {name body} {
  upvar 1 $name text
  sta::redirect_string_begin
  set code [catch {uplevel 1 $body} result]
  set text [sta::redirect_string_end]
  if {$code} { error $result }
}

proc require_file {path what} {
  if {$path eq "" || ![file isfile $path] || [file size $path] == 0} { error "measure: $what '$path' is missing or empty" }
}

# the reader's warnings name nets and pins that the netlist lacks
proc read_parasitics {path args} {
  require_file $path parasitics
  capture log { read_spef {*}$args $path }
  set complaints [regexp -all -line {^Warning} $log]
  if {[regexp -line {^Error.*$} $log line]} { error "measure: $path: $line" }
  puts [format "parasitics %s%s: %d warnings" $path [expr {[llength $args] ? " ($args)" : ""}] $complaints]
  return $complaints
}

# Libraries of one corner; the partition enters as its netlist, never as its timing view. The cells'
# Liberty is the flow's copy, which sign-off reads too. The kit's own copy is a later revision whose
# delays differ by a few percent, so that flat timing and sign-off disagreed on paths inside the top.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner_name.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_$sram_corner.lib

# netlists
require_file $::env(GROUP_NETLIST) "partition netlist"
read_verilog $::env(GROUP_NETLIST)
if {$scope eq "flat"} {
  require_file $::env(TOP_NETLIST) "top netlist"
  read_verilog $::env(TOP_NETLIST)
  link_design -no_black_boxes ldec_top
  foreach partition $partitions {
    set cell [get_cells -quiet $partition]
    if {![llength $cell] || [get_property $cell ref_name] ne "ldec_group" || ![get_property $cell is_hierarchical]} {
      error "measure: $partition is not an instance of the partition netlist"
    }
  }
} else {
  link_design -no_black_boxes ldec_group
}

# parasitics, the partition's once for each instance in the flat design. The reader keeps a net that
# crosses a partition pin as two parts and times its driver with one part only, so each such net is
# joined into one network under its top-level name and read last.
set group_spef $::env(GROUP_SIGNOFF)/parasitics/$corner_name.spef
if {$scope eq "flat"} {
  if {$::env(TOP_PARASITICS) ni {extracted placement}} { error "measure: TOP_PARASITICS is extracted or placement" }
  if {$::env(TOP_PARASITICS) eq "placement"} {
    set top_spef $::env(TOP_ESTIMATE)
    puts "top parasitics: placement estimate of $::env(TOP_ODB), not extracted"
  } else {
    set top_spef $::env(TOP_SIGNOFF)/parasitics/$corner_name.spef
  }
  require_file $group_spef "partition parasitics"
  require_file $top_spef "top parasitics"
  set boundary_spef $::env(MEASURE_WORK)/boundary_$corner.spef
  exec $::env(PYTHON) scripts/measure/stitch_spef.py --top $top_spef --partition $group_spef \
    --instances {*}$partitions --out $boundary_spef >@ stdout
}

proc read_all_parasitics {} {
  global scope partitions group_spef top_spef boundary_spef
  set complaints 0
  if {$scope eq "flat"} {
    foreach partition $partitions { incr complaints [read_parasitics $group_spef -path $partition] }
    incr complaints [read_parasitics $top_spef]
    incr complaints [read_parasitics $boundary_spef]
  } else {
    incr complaints [read_parasitics $group_spef]
  }
  return $complaints
}
set spef_complaints [read_all_parasitics]

# constraints with the tree built, every clock propagated
set ::clock_tree_built 1
set level [expr {$scope eq "flat" ? "ldec_top" : "ldec_group"}]
capture sdc_log { read_sdc constraints/$level.sdc }
if {[regexp -line {^(Warning|Error).*$} $sdc_log line]} { error "measure: constraints/$level.sdc: $line" }
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) eq "shift"} { read_sdc constraints/shift_resets.sdc }
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} { set_propagated_clock $clock }
}

# set_load after the parasitics is timed wrongly until they are read again
set spef_complaints [read_all_parasitics]

# drivers without parasitics, in full or in part; a driver without loads (an unused sram output) needs none
proc has_loads {name} {
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $name]]] {
    if {[get_property $pin direction] ne "output"} { return 1 }
  }
  return 0
}

capture annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found \d+ unannotated drivers.\n(.*)Found (\d+) partially unannotated drivers} $annotation -> listed partial]} {
  error "measure: no parasitic annotation summary"
}
set unannotated {}
foreach line [split $listed "\n"] {
  set name [string trim $line]
  if {$name ne "" && [has_loads $name]} { lappend unannotated $name }
}
puts [format "annotation: %d loaded drivers without parasitics, %d in part, %d reader warnings" \
  [llength $unannotated] $partial $spef_complaints]
if {[llength $unannotated] + $partial + $spef_complaints > 0} {
  puts "drivers without parasitics: [lrange $unannotated 0 19]"
  set listed [string range $annotation [string first "Found $partial partially" $annotation] end]
  puts [join [lrange [split $listed "\n"] 0 40] "\n"]
  error "measure: the parasitics do not match the netlist"
}
