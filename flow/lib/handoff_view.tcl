source flow/lib/init.tcl
set corner $::env(CORNER)
set mode $::env(SIGNOFF_MODE)
set handoff build/handoff/$level
read_db $build/final.odb

# the partitions enter as their own hand-off views, which are timed on their extracted wires
foreach lib [corner_libs $corner] { read_liberty $lib }
foreach block $blocks { read_liberty build/handoff/$block/${block}_$corner.lib }

# the mode's constraints on the corner's parasitics, each corner in a session of its own; a timing view is
# written without the input drivers, which the level above would count a second time
set ::clock_tree_built 1
if {$mode eq "func"} { set ::timing_views 1 }
read_constraints
if {$mode eq "shift"} { read_sdc constraints/shift_resets.sdc }
read_spef $handoff/${top}_$corner.spef

# every driver with a load annotated; the unused sram outputs have neither
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found \d+ unannotated drivers.\n(.*)Found (\d+) partially} $annotation -> listed partial]} {
  error "handoff: no parasitic annotation summary"
}
set bare {}
foreach name [string trim $listed] {
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net in {"" NULL}} continue
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] ne "output"} { lappend bare $name; break }
  }
}
puts "annotation: [llength $bare] loaded drivers without parasitics, $partial in part"
if {[llength $bare] || $partial} { error "handoff: the parasitics miss [lrange $bare 0 9]" }

if {$mode eq "func"} {
  write_timing_model -library_name ${top}_$corner -cell_name $top $handoff/${top}_$corner.lib
}
if {$corner eq "typ"} {
  unset -nocomplain ::timing_views
  read_constraints
  if {$mode eq "shift"} { read_sdc constraints/shift_resets.sdc }
  write_sdc -no_timestamp $handoff/${top}_$mode.sdc
}
