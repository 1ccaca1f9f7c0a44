source flow/lib/init.tcl
read_stage detail_place
set failures {}

# constraints that match nothing
tee -variable constraints_log [list read_sdc constraints/$level.sdc]
foreach line [split $constraints_log "\n"] {
  if {[regexp {not found|matched no|no objects} $line]} { lappend failures "constraint: $line" }
}
source $platform_dir/setRC.tcl

# unconstrained endpoints, unclocked registers, loops
tee -variable setup_log {check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks -multiple_clock}
foreach line [split $setup_log "\n"] {
  if {[regexp {Warning|unconstrained|no clock|loop} $line]} { lappend failures "check_setup: $line" }
}

# macros: placed, fixed, inside the core, on the manufacturing grid, apart
set block [ord::get_db_block]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend failures "macro $name is [$inst getPlacementStatus]" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name leaves the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} { lappend failures "macro $name is off the manufacturing grid" }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
if {[catch {check_placement} message]} { lappend failures "placement: $message" }

# supplies: every supply pin on a net, every net reaching the grid
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} { lappend failures "grid $net: $message" }
}

foreach failure $failures { puts "FAIL $failure" }
puts "check_flow $level: [llength $failures] failures"
exit [expr {[llength $failures] > 0}]
