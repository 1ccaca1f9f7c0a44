set level $::env(LEVEL)
set build build/$level
source flow/$level/setup.tcl

set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set sram_lef $kit_dir/sg13g2_sram/lef/$sram.lef

set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# loads a tie cell may drive, Liberty's default_max_fanout
set tie_fanout 8

proc corner_libs {corner} {
  global kit_dir platform_dir sram
  set cells [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
  set memory [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
  return [list $platform_dir/lib/sg13g2_stdcell_$cells.lib $kit_dir/sg13g2_sram/lib/${sram}_$memory.lib]
}

# design.json lists the level's sources; LDEC_RTL names another folder for trial runs
proc rtl_files {level} {
  if {[info exists ::env(LDEC_RTL)] && $::env(LDEC_RTL) ne ""} {
    return [lsort [glob $::env(LDEC_RTL)/*.sv]]
  }
  if {[file exists designs/$level.json]} {
    package require json
    set channel [open designs/$level.json]
    set design [json::json2dict [read $channel]]
    close $channel
    return [dict get $design files]
  }
  return [lsort [glob rtl/*.sv]]
}
