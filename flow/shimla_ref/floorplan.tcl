source flow/common/open.tcl
set_thread_count 6
set block [ord::get_db_block]

# SIZES
set site_width 0.48
set row_height 3.78
set part [[ord::get_db] findMaster splat_bank]
set part_width [ord::dbu_to_microns [$part getWidth]]
set part_height [ord::dbu_to_microns [$part getHeight]]
set spine_width [expr {round($::env(SPINE_WIDTH) / $site_width) * $site_width}]
set channel_rows [expr {int(40.0 / $row_height)}]
set margin_x [expr {21 * $site_width}]
set margin_y [expr {2 * $row_height}]

# Partitions sit on whole sites and rows, so the channel is the row multiple just under 40 um.
set part_columns [expr {int(ceil($part_width / $site_width - 1e-6))}]
set part_rows [expr {int(ceil($part_height / $row_height - 1e-6))}]
set west_x $margin_x
set east_x [expr {$margin_x + ($part_columns * $site_width) + $spine_width}]
set south_y $margin_y
set north_y [expr {$margin_y + ($part_rows + $channel_rows) * $row_height}]
set die_width [expr {$east_x + $part_width + $margin_x}]
set die_height [expr {$north_y + $part_height + $margin_y}]

# DIE
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]

# TRACKS
# The partitions' tracks: on the cells' grid below TopMetal1, so their pins stay on track in every orientation.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# PARTITIONS
# Every orientation turns the partition's pin edge to the spine and its inner corner to the die centre.
place_macro -macro_name u_part0 -location [list $west_x $south_y] -orientation R0 -exact
place_macro -macro_name u_part1 -location [list $west_x $north_y] -orientation MX -exact
place_macro -macro_name u_part2 -location [list $east_x $south_y] -orientation MY -exact
place_macro -macro_name u_part3 -location [list $east_x $north_y] -orientation R180 -exact
foreach name {u_part0 u_part1 u_part2 u_part3} {
  [$block findInst $name] setPlacementStatus FIRM
}
cut_rows

# PINS
set spine_x0 [expr {$margin_x + $part_columns * $site_width}]
set spine_x1 [expr {$spine_x0 + $spine_width}]
set channel_y0 [expr {$south_y + $part_rows * $row_height}]
set channel_y1 $north_y
set south_pins [get_ports {clk rst_n pclk presetn apb_* scan_en test_mode scan_in* scan_out*}]
set_io_pin_constraint -pin_names [get_ports {dot_*}] -region left:[expr {$channel_y0 + 2}]-[expr {$channel_y1 - 2}]
set_io_pin_constraint -pin_names [get_ports {ref_*}] -region right:[expr {$channel_y0 + 2}]-[expr {$channel_y1 - 2}]
set_io_pin_constraint -pin_names $south_pins -region bottom:[expr {$spine_x0 + 20}]-[expr {$spine_x1 - 20}]
place_pins -hor_layers {Metal3 Metal5} -ver_layers {Metal2 Metal4} -min_distance 1 -min_distance_in_tracks

# ROUTING LAYERS
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
run_hook floorplan

report_design_area
write_db $::env(OUTPUT)
