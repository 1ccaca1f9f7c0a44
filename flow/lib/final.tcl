source flow/lib/init.tcl
source flow/lib/clock_tree.tcl
read_db $build/eco.odb
read_corner_libraries {slow fast}
set block [ord::get_db_block]

# The placement stage's ties share their names with their nets, which a Verilog reader refuses, and the
# input diodes carry their port's bus index, which the parasitics no longer match to the netlist.
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} { $net rename "[$net getName]_net" }
}
set diodes 0
foreach inst [$block getInsts] {
  if {[string match *_diode [$inst getName]]} { $inst rename "input_diode_[incr diodes]" }
}

write_db $build/final.odb
write_def $build/final.def

# The flow's own supply vias are technology vias, which the DEF names without defining, and the GDS then
# leaves them out with only a warning. They are added to the DEF's via definitions.
set definitions {}
foreach via [[ord::get_db_tech] getVias] {
  if {![string match ldec_* [$via getName]]} continue
  set rects [lmap box [$via getBoxes] {
    format "+ RECT %s ( %d %d ) ( %d %d )" [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]
  lappend definitions "    - [$via getName] [join $rects " "] ;"
}
if {[llength $definitions]} {
  set channel [open $build/final.def]
  set text [read $channel]
  close $channel
  if {![regexp {\nVIAS (\d+) ;} $text -> count]} { error "final: no via definitions in final.def" }
  set text [string map [list "\nVIAS $count ;" "\nVIAS [expr {$count + [llength $definitions]}] ;" \
    "\nEND VIAS" "\n[join $definitions "\n"]\nEND VIAS"] $text]
  set channel [open $build/final.def w]
  puts -nonewline $channel $text
  close $channel
}

extract_corners {slow fast} final

# constraints after the parasitics, so that the port budgets count from the register that sign-off takes
set ::clock_tree_built 1
read_constraints
report_stage final
report_hold final
clock_figures final {slow fast}
