set level [lindex $argv 0]
set handoff [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "build/handoff/$level"}]
set database [expr {[info exists ::env(HANDOFF_DATABASE)] ? $::env(HANDOFF_DATABASE) : "build/$level/final.odb"}]
set release [expr {[info exists ::env(RELEASE)] ? $::env(RELEASE) : "1.0"}]

set commit [string trim [exec git rev-parse HEAD]]
if {[string trim [exec git status --porcelain]] ne ""} { append commit -dirty }

set views [list \
  $level.gds layout all "final.gds of the level with the layout of every cell and macro merged in" \
  $level.lef abstract all "write_abstract_lef, occupied layers bloated" \
  $level.v netlist all "write_verilog of final.odb, fill left out" \
  ${level}_func.sdc constraints func "constraints/$level.sdc as the timer resolved it on the built tree; the reasons for its exceptions stand in that file" \
  ${level}_shift.sdc constraints shift "constraints/$level.sdc and constraints/shift_resets.sdc, resolved the same way"]
set partitions [expr {$level eq "ldec_top" ? ", ldec_group as its own hand-off view" : ""}]
foreach corner {slow typ fast} {
  lappend views ${level}_$corner.lib timing $corner "write_timing_model in the func mode on the $corner spef$partitions"
}
foreach {corner note} {slow "typ extraction, capacitance x1.12" typ "extraction with the kit's one rule set" fast "typ extraction, capacitance x0.88"} {
  lappend views ${level}_$corner.spef parasitics $corner $note
}

set lines [list "level = \"$level\"" "release = \"$release\"" "commit = \"$commit\"" "database = \"$database\"" \
  "extraction = \"one rule set in the kit, so the three spef files are one extraction; slow and fast differ only in *C_UNIT\"" ""]
foreach {name kind scope note} $views {
  set path $handoff/$name
  if {![file isfile $path] || [file size $path] == 0} { error "handoff: $path is missing or empty" }
  lappend lines {[[file]]} "name = \"$name\"" "view = \"$kind\"" \
    "[expr {$kind eq "constraints" ? "mode" : "corner"}] = \"$scope\"" "bytes = [file size $path]" "note = \"$note\"" ""
}
set present [lsearch -all -inline -not [glob -directory $handoff -tails *] manifest.toml]
if {[llength $present] != [llength $views] / 4} {
  error "handoff: $handoff holds files that no view accounts for"
}

set channel [open $handoff/manifest.toml w]
puts -nonewline $channel [join $lines "\n"]
close $channel
