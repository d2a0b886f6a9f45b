# ------------------------------------------------------------------
# picture.tcl    The ECO's cells on the routed layout
# ------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Added cells in yellow over the release's cells
set block [ord::get_db_block]
set list [open $::env(PICTURE_CELLS)]
set added 0
foreach line [split [read $list] \n] {
    if {$line eq ""} continue
    set inst [$block findInst [string map {[ \\[ ] \\]} [lindex $line 0]]]
    if {$inst eq "NULL"} { error "picture: no cell [lindex $line 0]" }
    gui::select [$inst getName] 0
    incr added
}
close $list
puts "picture: $added cells marked"
gui::set_display_option {Layers/*} false
save_image -resolution 0.25 $::env(PICTURE_PNG)
