read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells, macros and pins only: the grid and the wires would hide the placement.
save_image -width 480 -display_option {Layers/* false} $::env(PICTURE)
