# ------------------------------------------------------------------
# picture.tcl    Added or spare cells marked on the routed layout
# ------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Added cells highlighted over the release's cells
set block [ord::get_db_block]
set list [open $::env(PICTURE_CELLS)]
set added 0
foreach line [split [read $list] \n] {
    if {$line eq ""} continue
    set inst [$block findInst [string map {[ \\[ ] \\]} [lindex $line 0]]]
    if {$inst eq "NULL"} { error "picture: no cell [lindex $line 0]" }
    gui::highlight_inst [$inst getName] 0
    incr added
}
close $list
puts "picture: $added cells marked"

# Nets of the change, where PICTURE_NETS lists them
if {[info exists ::env(PICTURE_NETS)]} {
    set list [open $::env(PICTURE_NETS)]
    foreach line [split [read $list] \n] {
        if {$line eq "" || [string match #* $line]} continue
        gui::highlight_net [lindex $line 0] 1
    }
    close $list
}
# Cells and macros only, the grid would hide them. The window runs from
# the RX difference register to the register file, unless PICTURE_AREA
# gives another, in um.
set area [expr {[info exists ::env(PICTURE_AREA)] ? $::env(PICTURE_AREA) : {70 0 200 78}}]
save_image -area $area -width 1200 -display_option {{Layers/*} false} $::env(PICTURE_PNG)
