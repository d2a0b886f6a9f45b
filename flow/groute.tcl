# ------------------------------------------------------------------
# groute.tcl    Global routing and repair on routed estimates
# ------------------------------------------------------------------

source flow/settings.tcl
source flow/regions.tcl
source flow/reports.tcl
read_stage_input
set_routing_layers -signal $signal_layers -clock $clock_layers

# ------------------------------------------------------------------
# Global routing
# ------------------------------------------------------------------

dict for {layers share} $route_adjustments {
    set_global_routing_layer_adjustment $layers $share
}
set congestion $reports/4_groute_congestion.rpt
file delete $congestion
global_route -allow_congestion -verbose -congestion_report_file $congestion

# ------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------

estimate_parasitics -global_routing
report_worst_slack -max > $reports/4_groute_before_repair.rpt
report_worst_slack -min >> $reports/4_groute_before_repair.rpt

# With GROUTE_HOLD_FIRST set, hold goes first on the routed estimates. The
# setup repair is taken back whole when it costs hold slack, and the SRAM
# write-data inputs, which need hold buffers of their own, can start it
# missing hold.
global_route -start_incremental
if {[info exists ::env(GROUTE_HOLD_FIRST)] && $::env(GROUTE_HOLD_FIRST) ne ""} {
    repair_timing -hold -hold_margin $hold_margin
}
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# The routing stage reads the overflow of this last route alone. A route
# without overflow writes no report and keeps the markers of the first, so
# both are removed before it.
set markers [[ord::get_db_block] findMarkerCategory "Global route"]
if {$markers ne "NULL"} { odb::dbMarkerCategory_destroy $markers }
file delete $congestion
global_route -end_incremental -allow_congestion -congestion_report_file $congestion
check_placement
check_vt_share
global_connect

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

estimate_parasitics -global_routing
report_corner_slack $reports/4_groute_slack.rpt
report_unit_slack $reports/4_groute_units.rpt
report_unit_paths $reports/4_groute_unit_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_groute_drv.rpt
report_cell_mix $reports/4_groute_cells.rpt
report_route_status $congestion $pnr_dir/4_groute.status
write_stage
