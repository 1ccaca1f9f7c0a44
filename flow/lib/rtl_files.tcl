set ::env(LEVEL) [lindex $argv 0]
source flow/lib/paths.tcl
puts [join [rtl_files $level] " "]
