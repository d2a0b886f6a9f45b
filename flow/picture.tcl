# ------------------------------------------------------------------
# picture.tcl    Picture of a placed layout
# ------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells and macros only; the grid would hide them
save_image -resolution 0.25 -display_option {{Layers/*} false} $::env(PICTURE_PNG)
