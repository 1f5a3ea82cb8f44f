read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(PARTITION_LEF)
# The router's DEF names via rules of its own for the grid's TopVia1 and TopVia2 arrays, which OpenROAD lacks;
# those supply vias are left out of the picture.
read_def -continue_on_errors $::env(DEF)

# VIEW
# Placement density over the partitions, regions and pins, without wires; it stays under 300 KB.
set view {}
foreach option {Nets/Signal Nets/Clock Nets/Power Nets/Ground} {
  lappend view -display_option [list $option false]
}
lappend view -display_option [list "Heat Maps/Placement Density" true]
save_image -resolution 5 {*}$view $::env(IMAGE)
