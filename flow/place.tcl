# ------------------------------------------------------------------
# place.tcl    Guided placement, scan stitching, repair and legalization
# ------------------------------------------------------------------

source flow/settings.tcl
source flow/scan.tcl
source flow/regions.tcl
source flow/reports.tcl
read_stage_input
source $pnr_dir/plan.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
aim_at_signoff

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set density 0.68

# ------------------------------------------------------------------
# Region guidance
# ------------------------------------------------------------------

# Each cell starts at a random spot of its unit's region, and the placer
# goes on from there. The regions steer without fencing: wire length and
# density may still pull a cell out of its box.
set assigned [assign_regions $plan_regions]
set spare_box [list [lindex $plan_core 0] [lindex $plan_core 1] [lindex $plan_core 6] [lindex $plan_core 5]]
expr {srand(1)}
foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] getType] ne "CORE"} continue
    set box $spare_box
    if {[dict exists $assigned $inst]} { set box [lindex [dict get $plan_regions [dict get $assigned $inst]] 1] }
    lassign $box x0 y0 x1 y1
    $inst setLocation [expr {int($dbu * ($x0 + rand() * ($x1 - $x0)))}] [expr {int($dbu * ($y0 + rand() * ($y1 - $y0)))}]
    $inst setPlacementStatus PLACED
}
puts "place: [dict size $assigned] cells guided by region"

# ------------------------------------------------------------------
# First placement and scan chains
# ------------------------------------------------------------------

global_placement -skip_initial_place -density $density
scan_stitch $scan_chains $pnr_dir/scan_chains_place.txt

# ------------------------------------------------------------------
# Timing-driven placement
# ------------------------------------------------------------------

buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

# The reset test bypasses keep the kit cells that the RTL draws, once they
# stand behind the port buffers. Repair may not rebuild them, or the raw
# reset could reach logic past the gate that case analysis on test_mode
# now closes.
foreach sync $reset_syncs {
    foreach cell {u_test_mode_n u_test_reset u_function_reset u_reset} {
        set inst [$block findInst $sync.$cell]
        if {$inst eq "NULL"} { error "place: no reset bypass cell $sync.$cell" }
        $inst setDoNotTouch 1
    }
}
global_placement -skip_initial_place -timing_driven -density $density

# ------------------------------------------------------------------
# Repair and legalization
# ------------------------------------------------------------------

estimate_parasitics -placement
repair_design
detailed_placement

# Setup only; hold waits for the clock tree
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin

# Spare cells, where the build asks for them (SPARE_PITCH in um), placed
# after repair so that it neither sizes nor moves them
set spare_pitch [expr {[info exists ::env(SPARE_PITCH)] ? $::env(SPARE_PITCH) : 0}]
if {$spare_pitch > 0} {
    source flow/spares.tcl
    insert_spares $spare_pitch $reports/2_place_spares.rpt
}
detailed_placement
if {$spare_pitch > 0} { report_spare_reach $reports/2_place_spares.rpt }
check_placement
check_vt_share
global_connect

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

estimate_parasitics -placement
report_region_utilization $plan_regions $plan_core_area $reports/2_place_regions.rpt
report_design_area
report_corner_slack $reports/2_place_slack.rpt
report_checks -path_delay max -group_path_count 30 -format end > $reports/2_place_endpoints.rpt
report_unit_slack $reports/2_place_units.rpt
report_unit_paths $reports/2_place_unit_paths.rpt
report_checks -path_delay max -path_group clk_core -group_path_count 3 -fields {slew cap fanout} > $reports/2_place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/2_place_drv.rpt
report_cell_mix $reports/2_place_cells.rpt
write_stage

# Congestion estimate only; the routes are not kept
global_route -allow_congestion -verbose -congestion_report_file $reports/2_place_congestion.rpt
