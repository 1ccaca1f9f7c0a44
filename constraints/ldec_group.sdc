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

# drivers and loads; timing views are written without drivers, which would count twice at the top
if {![info exists ::timing_views]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# link side, south edge: the top's budget plus 0.4 ns for its pin buffer and route
set link_inputs [get_ports {link_symbol[*] link_valid[*]}]
set_input_delay {*}$core -max [expr {$shift ? 25.0 : 3.8}] $link_inputs
set_input_delay {*}$core -min 0.0 $link_inputs
set_output_delay {*}$core -max [expr {$shift ? 25.0 : 4.2}] [get_ports {link_busy[*]}]

# The top joins link_busy straight to its ports, with no row to hold a delay cell, and times it against
# its own registers at its tree's insertion plus this partition's. The partition therefore holds the
# output 0.4 ns past its own mean clock arrival: the routed top missed this hold by 0.35 ns at the slow
# corner with no such margin.
set_output_delay {*}$core -min -0.4 [get_ports {link_busy[*]}]

# egress port and busy, north edge: top registers beyond a short route
set north_inputs [get_ports {out_ready busy_in}]
set north_outputs [get_ports {out_valid out_last out_data[*] out_desc[*]}]
set_input_delay {*}$core -max [expr {$shift ? 25.0 : 4.0}] $north_inputs
set_input_delay {*}$core -min 0.0 $north_inputs
set_output_delay {*}$core -max [expr {$shift ? 25.0 : 4.0}] $north_outputs
set_output_delay {*}$core -min 0.0 $north_outputs

# group_id is taken on ring_clk
set_input_delay {*}$ring -max [expr {$shift ? 25.0 : 4.0}] [get_ports {group_id[*]}]
set_input_delay {*}$ring -min 0.0 [get_ports {group_id[*]}]

# register ring, west in and east out, half the ring period
set_input_delay {*}$ring -max [expr {$shift ? 25.0 : 12.5}] [get_ports {ring_in_data[*] ring_in_frame}]
set_input_delay {*}$ring -min 0.0 [get_ports {ring_in_data[*] ring_in_frame}]
set_output_delay {*}$ring -max [expr {$shift ? 25.0 : 12.5}] [get_ports {ring_out_data[*] ring_out_frame}]
set_output_delay {*}$ring -min 0.0 [get_ports {ring_out_data[*] ring_out_frame}]

# scan, half the period of the chain's clock
set core_scan [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$core -max [expr {$shift ? 25.0 : 4.255}] $core_scan
set_input_delay {*}$core -min 0.0 $core_scan
set_input_delay {*}$ring -max [expr {$shift ? 25.0 : 12.5}] [get_ports {scan_in[4]}]
set_input_delay {*}$ring -min 0.0 [get_ports {scan_in[4]}]
set_output_delay {*}$core -max [expr {$shift ? 25.0 : 4.255}] [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$ring -max [expr {$shift ? 25.0 : 12.5}] [get_ports {scan_out[4]}]
set_output_delay {*}$ring -min 0.0 [get_ports {scan_out[4]}]

# resets: asynchronous assertion, released through each domain's own synchroniser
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
