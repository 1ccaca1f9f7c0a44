yosys -import
source flow/lib/paths.tcl
file mkdir $build

set slow_libs [corner_libs slow]
set cell_lib [lindex $slow_libs 0]
set dont_use_args {}
foreach cell $dont_use { lappend dont_use_args -dont_use $cell }

# read
foreach lib $slow_libs { read_liberty -lib $lib }
set slang_args [list --top $top --ignore-assertions]
foreach block $blocks { lappend slang_args --blackboxed-module $block }
read_slang {*}$slang_args {*}[rtl_files $level]
hierarchy -check -top $top

# registers equal in function but placed apart, such as a second reset synchroniser, are not merged
if {[info exists keep_registers]} {
  yosys proc
  foreach name $keep_registers { setattr -set keep 1 w:$name %ci1 t:\$adff t:\$aldff %u %i }
}

# generic synthesis, flat below the level and its hardened blocks
synth -flatten -top $top -run :fine
synth -top $top -run fine:check
chformal -remove
delete t:\$print

# flops keep the name of the register that they hold
yosys rename -wire -suffix _reg t:\$_*DFF* t:\$_*SR*
opt -purge

# mapping
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt
setundef -zero

set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 6.0"
close $constraints
abc -script flow/abc.script -liberty $cell_lib {*}$dont_use_args -constr $build/abc.constr -D $clock_period_ps

yosys rename -wire -suffix _reg t:sg13g2_*df*
# hardened blocks are placed as built, with no parameters
foreach block $blocks {
  set dump [tee -q -s result.string dump t:$block]
  foreach {match name} [regexp -all -inline {parameter \\(\S+)} $dump] {
    setparam -unset $name t:$block
  }
}

splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
check -assert -mapped

# cell counts
tee -q -o $build/synth_stat.txt stat -liberty $cell_lib
proc count {selection} { return [lindex [tee -q -s result.string select -count {*}$selection] 0] }
set cells [count {t:sg13g2_*}]
set buffers [count {t:sg13g2_buf_*}]
set ties [count {t:sg13g2_tie*}]
set flops [count {t:sg13g2_*df*}]
set gates [count {t:sg13g2_*lgcp*}]
set macros [count [list t:$sram]]
set area_text [tee -q -s result.string stat -liberty $cell_lib]
regexp {Chip area for (?:top )?module '\\?[^']*':\s*([0-9.]+)} $area_text -> area
set report [open $build/synth_cells.txt w]
puts $report "level $level"
puts $report "logic_cells [expr {$cells - $buffers - $ties}]"
puts $report "flops $flops"
puts $report "clock_gates $gates"
puts $report "buffers $buffers"
puts $report "ties $ties"
puts $report "srams $macros"
puts $report "cell_area_um2 $area"
close $report
puts [exec cat $build/synth_cells.txt]

write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
