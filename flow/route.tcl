# ------------------------------------------------------------------
# route.tcl    Detailed routing, antenna check and fill
# ------------------------------------------------------------------

source flow/settings.tcl
source flow/regions.tcl
source flow/reports.tcl

# Routing starts only from a clean global route that is close to timing
set status [read_route_status $pnr_dir/4_groute.status]
if {[dict get $status overflow] > 0} {
    error "route: global routing left [dict get $status overflow] overflowed gcells"
}
set floor [expr {-0.05 * [dict get $status period]}]
if {[dict get $status setup_slack] < $floor} {
    error "route: setup slack [dict get $status setup_slack] ps is below $floor ps"
}

read_stage_input
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer

# ------------------------------------------------------------------
# Keep-outs of a released abstract
# ------------------------------------------------------------------

# Without EDGE_KEEPOUTS, as in release 1.0, there are none.
source flow/keepouts.tcl
set keepouts {}
if {[info exists ::env(EDGE_KEEPOUTS)] && $::env(EDGE_KEEPOUTS) ne ""} {
    set keepouts [create_keepouts $::env(EDGE_KEEPOUTS)]
}

# ------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------

detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $reports/5_route_drc.rpt -verbose 1

# Extracted wires move the narrowest hold paths by a few ps; a routed repair
# mends them and routes its changes.
repair_routed $routed_hold_margin $bottom_layer $top_layer

remove_keepouts $keepouts

# The kit's LEF holds no antenna rules, so the check is the whole step.
check_antennas -report_file $reports/5_route_antennas.rpt

# ------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

extract_routed
report_corner_slack $reports/5_route_slack.rpt
report_unit_slack $reports/5_route_units.rpt
report_unit_paths $reports/5_route_unit_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_route_drv.rpt
report_cell_mix $reports/5_route_cells.rpt
write_stage
