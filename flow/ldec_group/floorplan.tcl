source flow/lib/pins.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# standard-cell area of the scan netlist, and the two page-buffer srams
set cell_area 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend srams $inst
  } else {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
if {[llength $srams] != 2} { error "floorplan: expected two srams, found [llength $srams]" }
set sram_width [expr {[[[lindex $srams 0] getMaster] getWidth] / double($dbu)}]
set sram_height [expr {[[[lindex $srams 0] getMaster] getHeight] / double($dbu)}]

# core: cells at the starting utilization beside the sram pair and its halos, rounded out to whole rows
set keepout [expr {($sram_width + $sram_halo) * (ceil((2 * $sram_height + 4 * $sram_halo) / 3.78) + 1) * 3.78}]
set core_area [expr {$cell_area / $utilization + $keepout}]
set core_width [expr {ceil(sqrt($core_area / $aspect) / 0.48) * 0.48}]
set core_height [expr {ceil($core_area / $core_width / 3.78) * 3.78}]
set margin_x [expr {round($core_margin / 0.48) * 0.48}]
set margin_y [expr {round($core_margin / 3.78) * 3.78}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "floorplan: cells %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" $cell_area $core_width $core_height $die_width $die_height]
if {$core_width < $sram_width + $sram_halo + 120} { error "floorplan: core too narrow for the srams and the logic column" }

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# sram pair against the north-west corner, pins facing the shared channel
set core_top [expr {$margin_y + $core_height}]
set upper_y [expr {$core_top - $sram_halo - $sram_height}]
set lower_y [expr {$upper_y - $sram_channel - $sram_height}]
place_macro -macro_name [[lindex $srams 1] getName] -location [list $margin_x $upper_y] -orientation R0
place_macro -macro_name [[lindex $srams 0] getName] -location [list $margin_x $lower_y] -orientation MX
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo

# Every net of the pair enters the channel at its east end, about 170 of them, which a 48 um channel
# could not carry without detours round the pair. The middle of the channel is kept free of cells, so
# that the added width is routing and cells stay beside the pins as before.
set lane_bottom [expr {$lower_y + $sram_height + $sram_halo + 18}]
set lane_top [expr {$upper_y - $sram_halo - 18}]
create_blockage -region [list $margin_x $lane_bottom [expr {$margin_x + $sram_width + $sram_halo}] $lane_top]

# pins: links south in link order, egress and test north beside the srams, ring west and east below them
set column_west [expr {$margin_x + $sram_width + $sram_halo + 4}]
set column_east [expr {$die_width - $margin_x - 4}]
for {set link 0} {$link < 6} {incr link} {
  set names [concat [lrange [bus link_symbol 60] [expr {10 * $link}] [expr {10 * $link + 9}]] \
    [list "link_valid\[$link\]" "link_busy\[$link\]"]]
  set from [expr {$margin_x + $link * $core_width / 6}]
  place_pin_row $names south $from [expr {$from + $core_width / 6}] Metal4
}
set centre [expr {$die_width / 2}]
place_pin_row {clk rst_n} north [expr {$centre - 6}] [expr {$centre + 6}] Metal4
set north [concat out_valid out_last [bus out_data 64] [bus out_desc 24] out_ready busy_in [bus group_id 2] \
  scan_en test_mode [bus scan_in 5] [bus scan_out 5]]
place_pin_row $north north $column_west $column_east Metal4
# ring pins at a fixed height under the pair, where the top's views have them
set ring_top [expr {$upper_y - $sram_height - 94}]
set ring_bottom [expr {$ring_top - 60}]
place_pin_row [concat ring_clk ring_rst_n [bus ring_in_data 8] ring_in_frame] west $ring_bottom $ring_top Metal3
place_pin_row [concat [bus ring_out_data 8] ring_out_frame] east $ring_bottom $ring_top Metal3

# power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -pitch 7.56 -offset 0 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# metal5 runs parallel to the rails, which reach TopMetal1 only by via stacks through it. A stripe over a
# rail, or wider than 1.4 um between two rails, blocks those stacks and leaves the rail unconnected (PDN-0179),
# so each stripe is centred between two rails, at a pitch of whole row pairs.
set metal5_width 1.2
add_pdn_stripe -grid core -layer Metal5 -width $metal5_width -pitch 75.6 -offset [expr {1.89 - $metal5_width / 2}]
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# srams take metal5 straps across their metal4 supply pins
define_pdn_grid -name sram -macro -cells $sram -voltage_domains CORE -halo [list $sram_halo $sram_halo $sram_halo $sram_halo] -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 15.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
pdngen
