source /opt/signoff/sdc.tcl

if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {![info exists mode]} {
  set mode func
}
set shift [expr {$mode eq "shift"}]

# clocks
create_clock -name clk -period [expr {$shift ? 50.0 : 8.51}] [get_ports clk]
create_clock -name ring_clk -period [expr {$shift ? 50.0 : 25.0}] [get_ports ring_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# scan_en and test_mode are held by the tester: low in functional mode, high in scan shift
set_case_analysis $shift [get_ports {scan_en test_mode}]

# drivers and loads; timing views are written without drivers, which would count twice in the chip
if {![info exists ::timing_views]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# link side, south edge
set link_inputs [get_ports {link_symbol[*] link_valid[*]}]
set_input_delay {*}$core -max [expr {$shift ? 25.0 : 3.4}] $link_inputs
set_input_delay {*}$core -min 0.0 $link_inputs
set_output_delay {*}$core -max [expr {$shift ? 25.0 : 3.8}] [get_ports {link_busy[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {link_busy[*]}]

# host port, east edge
set_input_delay {*}$core -max [expr {$shift ? 25.0 : 3.8}] [get_ports host_ready]
set_input_delay {*}$core -min 0.0 [get_ports host_ready]
set_output_delay {*}$core -max [expr {$shift ? 25.0 : 3.8}] [get_ports {host_data[*] host_valid host_last}]
set_output_delay {*}$core -min 0.0 [get_ports {host_data[*] host_valid host_last}]

# register ring, west edge, half the ring period
set_input_delay {*}$ring -max [expr {$shift ? 25.0 : 12.5}] [get_ports {ring_in_data[*] ring_in_frame}]
set_input_delay {*}$ring -min 0.0 [get_ports {ring_in_data[*] ring_in_frame}]
set_output_delay {*}$ring -max [expr {$shift ? 25.0 : 12.5}] [get_ports {ring_out_data[*] ring_out_frame}]
set_output_delay {*}$ring -min 0.0 [get_ports {ring_out_data[*] ring_out_frame}]

# scan, half the period of the chain's clock; chains 4, 9, 14, 19 and 24 shift on ring_clk
set ring_chains {4 9 14 19 24}
set core_scan_in [get_ports {scan_en test_mode}]
set core_scan_out {}
set ring_scan_in {}
set ring_scan_out {}
for {set chain 0} {$chain < 25} {incr chain} {
  if {$chain in $ring_chains} {
    lappend ring_scan_in [get_ports "scan_in\[$chain\]"]
    lappend ring_scan_out [get_ports "scan_out\[$chain\]"]
  } else {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
  }
}
set_input_delay {*}$core -max [expr {$shift ? 25.0 : 4.255}] $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max [expr {$shift ? 25.0 : 4.255}] $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_input_delay {*}$ring -max [expr {$shift ? 25.0 : 12.5}] $ring_scan_in
set_input_delay {*}$ring -min 0.0 $ring_scan_in
set_output_delay {*}$ring -max [expr {$shift ? 25.0 : 12.5}] $ring_scan_out
set_output_delay {*}$ring -min 0.0 $ring_scan_out

# resets: asynchronous assertion, released through each level's own synchroniser
set_input_delay {*}$core 0.0 [get_ports rst_n]
set_input_delay {*}$ring 0.0 [get_ports ring_rst_n]

# crossings between clk and ring_clk pass two-flop synchronisers or held handshake registers;
# the bound keeps held data ahead of its synchronised request, and hold between unrelated edges has no meaning
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# the resets are asynchronous inputs: their assertion is bounded and has no hold relation to either clock
set_max_delay 8.5 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
