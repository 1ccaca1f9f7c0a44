source flow/lib/pins.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double($::dbu)}] }
proc by_name {a b} { string compare [$a getName] [$b getName] }

# partitions, block-buffer srams and the top's own cells
set partitions {}
set srams {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $blocks} {
    lappend partitions $inst
  } elseif {[$master isBlock]} {
    lappend srams $inst
  } else {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set partitions [lsort -command by_name $partitions]
set srams [lsort -command by_name $srams]
if {[llength $partitions] != 4 || [llength $srams] != 8} { error "floorplan: expected 4 partitions and 8 srams" }
set partition_width [um [[[lindex $partitions 0] getMaster] getWidth]]
set partition_height [um [[[lindex $partitions 0] getMaster] getHeight]]

# block buffer: four columns of srams on their side in two rows, each pair facing a shared channel
set turned_width [um [[[lindex $srams 0] getMaster] getHeight]]
set turned_height [um [[[lindex $srams 0] getMaster] getWidth]]
set bank_width [expr {4 * $turned_width + 2 * $sram_channel + 2 * $sram_halo}]
set bank_height [expr {2 * $turned_height + 2 * $sram_halo}]

# core: partitions along the south edge above the link strip, the bank at the east end, the top's cells in
# the north strip
set row_width [expr {$partition_west_room + 4 * $partition_width + 3 * $partition_channel + $bank_gap}]
set core_width [expr {ceil(($row_width + $bank_width + $bank_east_column) / 0.48) * 0.48}]
set free_area [expr {$bank_gap * $partition_height + $bank_east_column * $bank_height + 2 * $sram_channel * $bank_height}]
set strip [expr {max($north_strip_min, ($cell_area / $utilization - $free_area) / $core_width)}]
set core_height [expr {ceil(max($link_strip + $partition_height + $strip, $bank_height + $north_strip_min) / 3.78) * 3.78}]
set margin_x [expr {round($core_margin / 0.48) * 0.48}]
set margin_y [expr {round($core_margin / 3.78) * 3.78}]
set margin_south [expr {round($core_margin_south / 3.78) * 3.78}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + $margin_y + $margin_south}]
set row_y [expr {$margin_south + $link_strip}]
puts [format "floorplan: cells %.0f um2, north strip %.1f um, die %.2f x %.2f um, aspect %.2f" \
  $cell_area [expr {$core_height - $link_strip - $partition_height}] $die_width $die_height [expr {$die_width / $die_height}]]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_south [expr {$margin_x + $core_width}] [expr {$margin_south + $core_height}]]

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# partitions in R0, west to east, on the track grid
set index 0
foreach partition $partitions {
  set x [expr {round(($margin_x + $partition_west_room + $index * ($partition_width + $partition_channel)) / 0.48) * 0.48}]
  place_macro -macro_name [$partition getName] -location [list $x $row_y] -orientation R0
  incr index
}

# block-buffer srams: R90 puts the pins east, R270 west; place_macro checks a turned macro by its upright outline, so odb places them
set bank_x [expr {$margin_x + $core_width - $bank_east_column - $bank_width}]
set column_x [list $bank_x \
  [expr {$bank_x + $turned_width + $sram_channel}] \
  [expr {$bank_x + 2 * $turned_width + $sram_channel + 2 * $sram_halo}] \
  [expr {$bank_x + 3 * $turned_width + 2 * $sram_channel + 2 * $sram_halo}]]
set index 0
foreach memory $srams {
  set column [expr {$index % 4}]
  set row [expr {$index / 4}]
  set x [expr {round([lindex $column_x $column] / 0.48) * 0.48}]
  set y [expr {$margin_south + $row * ($turned_height + 2 * $sram_halo)}]
  $memory setOrient [expr {$column % 2 ? "R270" : "R90"}]
  $memory setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $memory setPlacementStatus FIRM
  incr index
}
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo

# Global placement takes a halo for free room unless a blockage covers it, and the cells that it put
# there failed detailed placement (DPL-0036).
set halo [expr {round($sram_halo * $dbu)}]
foreach inst [concat $partitions $srams] {
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# The channels between partitions carry their buses north and hold no cells. Logic placed there sat up to
# 3 mm from the rest of its unit.
set core_box [$block getCoreArea]
foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
  odb::dbBlockage_create $block [[$west getBBox] xMax] [[$west getBBox] yMin] [[$east getBBox] xMin] \
    [expr {[[$west getBBox] yMax] + $halo}]
}

# pins: clock and test at the north-west, links under their partitions, host east, ring west
place_pin_row {clk rst_n} north 40 70 Metal4
place_pin_row [concat scan_en test_mode [bus scan_in 25] [bus scan_out 25]] north 90 [expr {$die_width / 2}] Metal4
set index 0
foreach partition $partitions {
  lassign [$partition getOrigin] origin_x origin_y
  set master [$partition getMaster]
  foreach {name width step} {link_symbol 60 60 link_valid 6 6 link_busy 6 6} {
    for {set bit 0} {$bit < $width} {incr bit} {
      set box [[$master findMTerm "$name\[$bit\]"] getBBox]
      set x [um [expr {$origin_x + ([$box xMin] + [$box xMax]) / 2}]]
      place_pin -pin_name "$name\[[expr {$index * $step + $bit}]\]" -layer Metal4 -location [list $x 0] \
        -pin_size {0.2 1.0} -force_to_die_boundary -placed_status
    }
  }
  incr index
}
place_pin_row [concat host_ready host_valid host_last [bus host_data 256]] east $margin_y [expr {$margin_y + $bank_height}] Metal3
set ring_centre [expr {$row_y + $partition_height / 2}]
place_pin_row [concat ring_clk ring_rst_n [bus ring_in_data 8] ring_in_frame [bus ring_out_data 8] ring_out_frame] \
  west [expr {$ring_centre - 60}] [expr {$ring_centre + 60}] Metal3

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
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid core -layer TopMetal2 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# partitions are joined from TopMetal2 to their TopMetal1 supply pins
define_pdn_grid -name partition -macro -cells $blocks -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# Turned srams: their Metal4 supply pins run east-west across the macro, about 8.5 um apart, and the
# TopMetal1 straps cross them. Metal5 is the only horizontal layer over an sram, and the pads of the
# generated via arrays, as tall as each pin, took half its tracks. Single small stacks of four Via4 cuts in
# a row and two TopVia1 cuts leave pads 0.62 um tall: global routing of the placed top then overflowed
# 620 times against 1,618 after 50 iterations.
proc via_box {via layer box} {
  set layer [[ord::get_db_tech] findLayer $layer]
  odb::dbBox_create $via $layer {*}[lmap value $box { expr {round($value * $::dbu)} }]
}
set tech [ord::get_db_tech]
set via4 [odb::dbTechVia_create $tech ldec_sram_via4]
via_box $via4 Metal4 {-0.76 -0.31 0.76 0.31}
foreach x {-0.615 -0.205 0.205 0.615} {
  via_box $via4 Via4 [list [expr {$x - 0.095}] -0.095 [expr {$x + 0.095}] 0.095]
}
via_box $via4 Metal5 {-0.76 -0.31 0.76 0.31}
set topvia1 [odb::dbTechVia_create $tech ldec_sram_topvia1]
via_box $topvia1 Metal5 {-0.76 -0.31 0.76 0.31}
via_box $topvia1 TopVia1 {-0.63 -0.21 -0.21 0.21}
via_box $topvia1 TopVia1 {0.21 -0.21 0.63 0.21}
via_box $topvia1 TopMetal1 {-1.05 -0.63 1.05 0.63}

define_pdn_grid -name sram -macro -cells $sram -voltage_domains CORE -halo [list $sram_halo $sram_halo $sram_halo $sram_halo] -grid_over_boundary
add_pdn_stripe -grid sram -layer TopMetal1 -width 2.2 -pitch 40.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 TopMetal1} -fixed_vias {ldec_sram_via4 ldec_sram_topvia1} -max_rows 1 -max_columns 1
add_pdn_connect -grid sram -layers {TopMetal1 TopMetal2}
pdngen
