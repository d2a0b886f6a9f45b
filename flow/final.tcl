# ------------------------------------------------------------------
# final.tcl    Final database, DEF and timing on extracted wires
# ------------------------------------------------------------------

source flow/settings.tcl
source flow/regions.tcl
source flow/reports.tcl
read_stage_input
source $pnr_dir/plan.tcl

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

check_placement
check_wiring
detailed_route -check_only -output_drc $reports/6_final_drc.rpt

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

extract_parasitics -for_timing
report_corner_slack $reports/6_final_slack.rpt
report_unit_slack $reports/6_final_units.rpt
report_unit_paths $reports/6_final_unit_paths.rpt
report_clock_latency_summary $reports/6_final_latency.rpt
report_port_registers $reports/6_final_port_registers.rpt
report_buffer_tree scan_en $reports/6_final_scan_enable.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_drv.rpt
report_cell_mix $reports/6_final_cells.rpt
report_region_utilization $plan_regions $plan_core_area $reports/6_final_regions.rpt
write_stage
