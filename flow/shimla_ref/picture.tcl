set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $::env(PARTITION_LEF)
# The router's DEF names via rules of its own for the grid's TopVia1 and TopVia2 arrays, which OpenROAD lacks;
# those supply vias are left out of the picture.
read_def -continue_on_errors $::env(DEF)

# VIEW
# Cells, partitions, regions and pins, without wires.
set view {}
foreach option {Nets/Signal Nets/Clock Nets/Power Nets/Ground} {
  lappend view -display_option [list $option false]
}
lappend view -display_option [list "Heat Maps/Placement Density" true]
save_image -width 640 {*}$view $::env(IMAGE)
