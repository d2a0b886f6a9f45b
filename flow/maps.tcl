# ------------------------------------------------------------------
# maps.tcl    Placement density and routing congestion heat maps
# ------------------------------------------------------------------

set kind $::env(MAP_KIND)

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------

# Congestion needs the flow's layer settings and, for the clock layers,
# the clocks, so it reads the kit as the stages do.
if {$kind eq "congestion"} {
    source flow/settings.tcl
} else {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
}
read_def $::env(MAP_DEF)

set block [ord::get_db_block]

# ------------------------------------------------------------------
# Global routing
# ------------------------------------------------------------------

# Ray test against the die outline, which is an L and not a rectangle
proc inside_outline {outline x y} {
    set inside 0
    set count [llength $outline]
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $outline $i] x1 y1
        lassign [lindex $outline [expr {($i + 1) % $count}]] x2 y2
        if {($y1 > $y) != ($y2 > $y) && $x < $x1 + ($y - $y1) * ($x2 - $x1) / double($y2 - $y1)} {
            set inside [expr {!$inside}]
        }
    }
    return $inside
}

if {$kind eq "congestion"} {
    read_sdc $::env(FLOW_SDC)
    set_thread_count $::env(THREADS)
    set_routing_layers -signal $signal_layers -clock $clock_layers
    dict for {layers share} $route_adjustments {
        set_global_routing_layer_adjustment $layers $share
    }
    global_route -allow_congestion -verbose

    # The notch of the L carries routing blockages on every layer, which the
    # router books as full tracks. Its cells get no capacity and no usage, so
    # the map leaves them blank instead of drawing them at 100%.
    set outline {}
    set points [[$block getDieAreaPolygon] getPoints]
    for {set i 0} {$i < [$points size]} {incr i} {
        set point [$points get $i]
        lappend outline [list [$point getX] [$point getY]]
    }
    set grid    [$block getGCellGrid]
    set grid_x  [$grid getGridX]
    set grid_y  [$grid getGridY]
    set layers  {}
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getRoutingLevel] > 0} {
            lappend layers $layer
        }
    }
    set pitch   [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
    set blanked 0
    for {set i 0} {$i < [llength $grid_x]} {incr i} {
        set x [expr {[lindex $grid_x $i] + $pitch / 2}]
        for {set j 0} {$j < [llength $grid_y]} {incr j} {
            set y [expr {[lindex $grid_y $j] + $pitch / 2}]
            if {[inside_outline $outline $x $y]} continue
            foreach layer $layers {
                $grid setCapacity $layer $i $j 0
                $grid setUsage    $layer $i $j 0
            }
            incr blanked
        }
    }
    puts "maps: $blanked gcells outside the outline left blank"
}

# ------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/Macro" visible true

# Density is binned at 5 um, congestion at the router's own gcells.
if {$kind eq "density"} {
    set heatmap Placement
    gui::set_display_controls "Heat Maps/Placement Density" visible true
    gui::set_heatmap $heatmap GridX 5
    gui::set_heatmap $heatmap GridY 5
} else {
    set heatmap Routing
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
}
gui::set_heatmap $heatmap ShowLegend 1
gui::set_heatmap $heatmap rebuild
gui::dump_heatmap $heatmap [file rootname $::env(MAP_PNG)].csv

set image_width 800
set die    [$block getDieArea]
set margin 2.0
set area   [list [expr {[ord::dbu_to_microns [$die xMin]] - $margin}] \
                 [expr {[ord::dbu_to_microns [$die yMin]] - $margin}] \
                 [expr {[ord::dbu_to_microns [$die xMax]] + $margin}] \
                 [expr {[ord::dbu_to_microns [$die yMax]] + $margin}]]
save_image -area $area -width $image_width $::env(MAP_PNG)
