source flow/common/open.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$tech getDbUnitsPerMicron]

# MACROS BY MASTER
# The nozzle table is the single-port macro named for it; the other two are the profile table's halves.
set table_master RM_IHPSG13_1P_256x64_c2_bm_bist
set bank_master RM_IHPSG13_2P_256x32_c2_bm_bist
set tables [lsort [lmap cell [get_cells -hierarchical -filter "ref_name == $table_master"] { get_full_name $cell }]]
set banks [lsort [lmap cell [get_cells -hierarchical -filter "ref_name == $bank_master"] { get_full_name $cell }]]
if {[llength $tables] != 3 || [llength $banks] != 4} {
  error "expected 3 table and 4 bank macros, found [llength $tables] and [llength $banks]"
}
set nozzle [lsearch -inline -glob $tables *nozzle*]
if {$nozzle eq ""} {
  set nozzle [lindex $tables 0]
}
set profiles [lsearch -all -inline -exact -not $tables $nozzle]

# AREA
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
# A stand-in netlist sizes the outline with the planned cell area instead.
if {[info exists ::env(PLANNED_CELL_AREA)]} {
  set cell_area $::env(PLANNED_CELL_AREA)
}
puts [format "cell area %.0f um2, macro area %.0f um2" $cell_area $macro_area]

# OUTLINE
# The core holds the cells and macros at 62% utilization, with the plan's height to width of 1.45 to 1.2: the
# height serves the macro column and its channels, the east edge the pins. The core origin lies on the sites,
# the rows (3.78 um) and both track pitches (0.48 and 0.42 um).
set site_width 0.48
set row_height 3.78
set margin_x 10.08
set margin_y 11.34
set utilization 0.62
set aspect [expr {1.45 / 1.2}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_height [expr {ceil(sqrt($core_area * $aspect) / $row_height) * $row_height}]
set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set core_top [expr {$margin_y + $core_height}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] $core_top]
puts [format "die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height $core_width $core_height]

# TRACKS
# Tracks on the cells' grid: 0.48 um across and 0.42 um along the rows.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# MACRO COLUMN
# One column against the west edge, from south to north: the nozzle table facing north into its channel, the
# profile halves facing each other, then two bank pairs facing each other. MX turns a macro's pin edge north.
# Pinless backs stand a gap apart; the space left over is shared by the four channels.
set table_height [expr {[[[$block findInst $nozzle] getMaster] getHeight] / double($units)}]
set bank_height [expr {[[[$block findInst [lindex $banks 0]] getMaster] getHeight] / double($units)}]
set back_gap [expr {2 * $row_height}]
set channels [expr {$core_height - 3 * $table_height - 4 * $bank_height - 3 * $back_gap}]
set channel_weights {1.0 1.2 1.3 1.3}
set weight_sum [tcl::mathop::+ {*}$channel_weights]
set channel_heights {}
foreach weight $channel_weights {
  lappend channel_heights [expr {floor($channels * $weight / $weight_sum / $row_height) * $row_height}]
}
lassign $channel_heights nozzle_channel profile_channel bank_channel_south bank_channel_north
set column [list \
  $nozzle MX $nozzle_channel \
  [lindex $profiles 0] MX $profile_channel \
  [lindex $profiles 1] R0 $back_gap \
  [lindex $banks 3] MX $bank_channel_south \
  [lindex $banks 2] R0 $back_gap \
  [lindex $banks 1] MX $bank_channel_north \
  [lindex $banks 0] R0 0]
set y $margin_y
set macro_boxes {}
foreach {name orientation space} $column {
  set height [expr {[[[$block findInst $name] getMaster] getHeight] / double($units)}]
  set width [expr {[[[$block findInst $name] getMaster] getWidth] / double($units)}]
  place_macro -macro_name $name -location [list $margin_x $y] -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
  lappend macro_boxes [list $name $orientation $margin_x $y [expr {$margin_x + $width}] [expr {$y + $height}]]
  puts [format "macro %-40s %s at y %.2f, then %.2f um" $name $orientation $y $space]
  set y [expr {$y + $height + $space}]
}

# KEEP-OUTS
# Cells stay 6 um clear of a macro's pin edge, so that every Metal2 pin has room for its via and jog, and
# 3 um clear elsewhere. The gaps between pinless backs take no cells.
set pin_keepout 6.0
set keepout 3.0
foreach box $macro_boxes {
  lassign $box name orientation x1 y1 x2 y2
  set south [expr {$orientation eq "R0" ? $pin_keepout : $keepout}]
  set north [expr {$orientation eq "MX" ? $pin_keepout : $keepout}]
  create_blockage -region [list $margin_x [expr {max($margin_y, $y1 - $south)}] \
    [expr {$x2 + $keepout}] [expr {min($core_top, $y2 + $north)}]]
}
cut_rows -halo_width_x $keepout -halo_width_y $keepout

# PINS
# Every pin is on the east edge, in Metal3, along its whole length. From the inner corner (north): bank operations
# and retire data packed at the corner, beside the crossbar's output registers at the die centre; then request paths
# 0 to 7, each with its ready, each spread over an equal share of the rest of the edge, so that the top's slot for
# each path stands beside its pins and the slots fill the spine's length; then dot stream, configuration, row
# progress and the lane index that the top ties, packed at the outer end. Clock, reset and test pins sit between
# paths 3 and 4, at the middle of the edge, the centre of the clock sinks, which span the full height in the macro
# column and the channels; that gives the shortest tree inside and the same wire from the die centre to every
# quadrant's partition.
proc bus_bits {block base} {
  set bits {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name eq $base} {
      return [list $name]
    }
    if {[string first "$base\[" $name] == 0 && [regexp {\[(\d+)\]$} $name -> index]} {
      lappend bits [list $index $name]
    }
  }
  return [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
}
proc field_bits {block base width index} {
  lrange [bus_bits $block $base] [expr {$width * $index}] [expr {$width * $index + $width - 1}]
}

set bank_pins {}
foreach macro {0 1 2 3} {
  lappend bank_pins {*}[field_bits $block bank_valid 1 $macro] {*}[field_bits $block bank_clear 1 $macro]
  lappend bank_pins {*}[field_bits $block bank_addr 8 $macro] {*}[field_bits $block bank_data 32 $macro]
}
set groups [list packed $bank_pins packed [concat [bus_bits $block ret_valid] [bus_bits $block ret_data]]]
set paths [llength [bus_bits $block req_valid]]
set fields {req_valid 1 req_port 4 req_addr 8 req_data 32 req_tag 7 req_line 2 req_ready 1}
for {set path 0} {$path < $paths} {incr path} {
  set pins {}
  foreach {field width} $fields {
    lappend pins {*}[field_bits $block $field $width $path]
  }
  lappend groups spread $pins
  if {$path == $paths / 2 - 1} {
    set control {}
    foreach base {scan_in scan_en test_mode rst_n clk scan_out} {
      lappend control {*}[bus_bits $block $base]
    }
    lappend groups packed $control
  }
}
lappend groups packed [concat [bus_bits $block dot_valid] [bus_bits $block dot_size] [bus_bits $block dot_ready]]
set config {}
foreach base {cfg_start cfg_lines cfg_valid cfg_write cfg_table cfg_addr cfg_upper cfg_wdata cfg_rvalid cfg_rdata} {
  lappend config {*}[bus_bits $block $base]
}
lappend groups packed $config
lappend groups packed [concat [bus_bits $block lane_lines] [bus_bits $block lane_index]]

set placed {}
foreach {kind pins} $groups {
  lappend placed {*}$pins
}
if {[llength [lsort -unique $placed]] != [llength [$block getBTerms]]} {
  set left [lmap bterm [$block getBTerms] { expr {[$bterm getName] in $placed ? [continue] : [$bterm getName]} }]
  error "pin order misses or repeats ports: $left"
}

# Pins stand on Metal3 tracks, three tracks apart in a packed group, and groups are parted by four spare tracks.
# The request paths share what the packed groups leave of the edge.
set track 0.42
set packed_pitch [expr {3 * $track}]
set group_gap [expr {4 * $track}]
set edge_low [expr {$margin_y + 2.0}]
set edge_high [expr {$core_top - 2.0}]
set packed_length 0.0
set spread_groups 0
foreach {kind pins} $groups {
  if {$kind eq "packed"} {
    set packed_length [expr {$packed_length + [llength $pins] * $packed_pitch}]
  } else {
    incr spread_groups
  }
}
set share [expr {($edge_high - $edge_low - $packed_length - ([llength $groups] / 2 - 1) * $group_gap) / $spread_groups}]
set y [expr {round($edge_high / $track) * $track}]
foreach {kind pins} $groups {
  if {$kind eq "packed"} {
    set pitch $packed_pitch
  } else {
    set pitch [expr {floor($share / [llength $pins] / $track + 1e-6) * $track}]
    set spread_pitch $pitch
  }
  set start $y
  foreach pin $pins {
    place_pin -pin_name $pin -layer Metal3 -location [list $die_width $y] -pin_size {0.8 0.2} -force_to_die_boundary
    set y [expr {$y - $pitch}]
  }
  if {$kind eq "spread"} {
    set y [expr {$start - floor($share / $track) * $track}]
  }
  set y [expr {$y - $group_gap}]
}
puts [format "%d pins on the east edge, request pins %.2f um apart, %.2f um a path, down to %.2f um" \
  [llength $placed] $spread_pitch $share [expr {$y + $group_gap}]]

# POWER GRID
# Cell rails on Metal1 rise to vertical TopMetal1 straps, which are the partition's supply pins. Over each SRAM,
# horizontal Metal5 straps cross its upright Metal4 supply pins and meet the TopMetal1 straps.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 50.0 -offset 12.0 -spacing 8.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

define_pdn_grid -name sram -macro -cells [list $table_master $bank_master] -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 12.0 -offset 3.0 -spacing 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
pdngen

# MACRO ROUTING RINGS
# The router keeps only a layer's minimum spacing from a macro's obstruction, but the SRAMs' own Metal1 and Metal3
# reach its edge as wide metal, which the kit spaces at up to 0.60 um (M1.e and M1.f, M3.e and M3.f). A routing
# obstruction ring round every macro, on each layer that the macro obstructs whole, makes up the difference.
set wide_spacing 0.60
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set layers {}
  foreach obstruction [$master getObstructions] {
    if {[$obstruction xMin] == 0 && [$obstruction yMin] == 0 &&
        [$obstruction xMax] == [$master getWidth] && [$obstruction yMax] == [$master getHeight]} {
      lappend layers [$obstruction getTechLayer]
    }
  }
  set box [$inst getBBox]
  set x1 [$box xMin]
  set y1 [$box yMin]
  set x2 [$box xMax]
  set y2 [$box yMax]
  foreach layer [lsort -unique $layers] {
    set ring [expr {round($wide_spacing * $units) - [$layer getSpacing]}]
    odb::dbObstruction_create $block $layer [expr {$x1 - $ring}] [expr {$y1 - $ring}] [expr {$x2 + $ring}] $y1
    odb::dbObstruction_create $block $layer [expr {$x1 - $ring}] $y2 [expr {$x2 + $ring}] [expr {$y2 + $ring}]
    odb::dbObstruction_create $block $layer [expr {$x1 - $ring}] $y1 $x1 $y2
    odb::dbObstruction_create $block $layer $x2 $y1 [expr {$x2 + $ring}] $y2
  }
}
puts "routing rings: [llength [$block getObstructions]] obstructions"

# ROUTING LAYERS
set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5
run_hook floorplan

# OUTPUTS
report_design_area
write_db $::env(OUTPUT)
file mkdir [file dirname $::env(ABSTRACT_LEF)]
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
