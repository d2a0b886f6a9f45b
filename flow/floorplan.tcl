# ------------------------------------------------------------------
# floorplan.tcl    L outline, macros, pins, grid, taps and scan swap
# ------------------------------------------------------------------

source flow/settings.tcl
source flow/scan.tcl
source flow/regions.tcl
read_stage_input
source $pnr_dir/plan.tcl

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

# ------------------------------------------------------------------
# Outline and rows
# ------------------------------------------------------------------

initialize_floorplan -die_area $plan_die -core_area $plan_core -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# ------------------------------------------------------------------
# Notch keep-out
# ------------------------------------------------------------------

set dbu [$block getDbUnitsPerMicron]
lassign [lmap value $plan_notch { expr {round($value * $dbu)} }] x0 y0 x1 y1

# The polygon die comes with an obstruction over the notch on every layer,
# flush with its edges, and the router counts each RX pin that ends on those
# edges as a short against it. On the RX pin layers it is removed, and the
# keep-out below and the edge strips after it stand in for it.
set rx_layers {}
dict for {name pin} $plan_pins {
    if {[lindex $pin 3] in {notch_west notch_south}} { lappend rx_layers [lindex $pin 0] }
}
foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] in $rx_layers} {
        odb::dbObstruction_destroy $obstruction
    }
}

# The uplink channel filter sits in the notch, so nothing of this block,
# cells, wires or grid, may enter it. The routing keep-out stands back from
# the notch edges by one spacing, so that the RX pins on them stay legal.
odb::dbBlockage_create $block $x0 $y0 $x1 $y1
set inset [expr {round(0.1 * $dbu)}]
foreach layer [$tech getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
        odb::dbObstruction_create $block $layer [expr {$x0 + $inset}] [expr {$y0 + $inset}] $x1 $y1
    }
}

# On the RX pin layers, strips flush with the notch edges keep the block's
# own wires one wide-metal spacing away from the notch, as the sign-off
# routing check wants. Each strip opens only at the RX pins on its layer,
# by half a pin width and the wide-metal spacing either side of the pin.
set clear [expr {round((0.012 + 0.072) * $dbu)}]
foreach layer_name [lsort -unique $rx_layers] {
    set layer [$tech findLayer $layer_name]
    foreach edge {notch_west notch_south} {
        set centres {}
        dict for {name pin} $plan_pins {
            lassign $pin pin_layer x y pin_edge
            if {$pin_layer eq $layer_name && $pin_edge eq $edge} {
                lappend centres [expr {round(($edge eq "notch_west" ? $y : $x) * $dbu)}]
            }
        }
        set spans {}
        set start [expr {$edge eq "notch_west" ? $y0 : $x0}]
        foreach centre [lsort -integer $centres] {
            lappend spans $start [expr {$centre - $clear}]
            set start [expr {$centre + $clear}]
        }
        lappend spans $start [expr {$edge eq "notch_west" ? $y1 : $x1}]
        foreach {from to} $spans {
            if {$to <= $from} continue
            if {$edge eq "notch_west"} {
                odb::dbObstruction_create $block $layer $x0 $from [expr {$x0 + $inset}] $to
            } else {
                odb::dbObstruction_create $block $layer $from $y0 $to [expr {$y0 + $inset}]
            }
        }
    }
}

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

set macros 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [plain_name $inst]
    if {![dict exists $plan_macros $name]} { error "floorplan: no slot for macro $name" }
    lassign [dict get $plan_macros $name] x y orient
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    incr macros
}
if {$macros != [dict size $plan_macros]} { error "floorplan: $macros macros for [dict size $plan_macros] slots" }

# Where two SRAM columns face each other, their pins share one channel. The
# placer keeps logic out of it, so that the pins keep their tracks, while
# hold buffers may still be legalized into it.
foreach channel $plan_channels {
    lassign [lmap value $channel { expr {round($value * $dbu)} }] x0 y0 x1 y1
    [odb::dbBlockage_create $block $x0 $y0 $x1 $y1] setSoft
}

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

# Each pin reaches 0.4 um into the die from its edge, centred on a track.
set depth 0.4
dict for {name pin} $plan_pins {
    lassign $pin layer x y edge
    switch $edge {
        west        { set centre [list [expr {$x + $depth / 2}] $y]; set size [list $depth 0.024] }
        notch_west  { set centre [list [expr {$x - $depth / 2}] $y]; set size [list $depth 0.024] }
        south       { set centre [list $x [expr {$y + $depth / 2}]]; set size [list 0.024 $depth] }
        notch_south { set centre [list $x [expr {$y - $depth / 2}]]; set size [list 0.024 $depth] }
    }
    place_pin -pin_name $name -layer $layer -location $centre -pin_size $size
}
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { error "floorplan: ports without a pin: $unplaced" }

# ------------------------------------------------------------------
# Taps and power grid
# ------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $plan_halo -halo_width_y $plan_halo
source flow/pdn.tcl

# ------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------

scan_swap
global_connect

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

report_region_utilization $plan_regions $plan_core_area $reports/1_floorplan_regions.rpt
write_stage
