source flow/lib/init.tcl
read_db $build/final.odb
read_libraries typ
set ::clock_tree_built 1
read_constraints
set handoff build/handoff/$level
file mkdir $handoff

# netlist without the fill, and the abstract
set fillers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isFiller]} { lappend fillers [$master getName] }
  }
}
write_verilog -remove_cells $fillers $handoff/$top.v
write_abstract_lef -bloat_occupied_layers $handoff/$top.lef

# The kit has one extraction rule set. Slow and fast take its extraction with the capacitance scaled by
# 1.12 and 0.88 in the header, which is how sign-off times those corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $handoff/${top}_typ.spef
set channel [open $handoff/${top}_typ.spef]
set text [read $channel]
close $channel
foreach {corner scale} {slow 1.12 fast 0.88} {
  set count [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]
  if {$count != 1} { error "handoff: ${top}_typ.spef has no *C_UNIT 1 PF line" }
  set channel [open $handoff/${top}_$corner.spef w]
  puts -nonewline $channel $scaled
  close $channel
}
