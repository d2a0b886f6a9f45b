# ------------------------------------------------------------------
# cts.tcl    Clock trees, scan order and repair at both corners
# ------------------------------------------------------------------

source flow/settings.tcl
source flow/scan.tcl
source flow/clock.tcl
source flow/regions.tcl
source flow/reports.tcl
read_stage_input
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# ------------------------------------------------------------------
# Clock wires and gates
# ------------------------------------------------------------------

# The trees run on M4 to M7; M5 stands for them in the estimates.
set_wire_rc -clock -layer M5

# An SRAM clock pin takes 25 fF, which the RTL's smallest gate drives with
# a 400 ps edge. Each SRAM's own gate is sized up first, so that the tree
# builder balances the SRAM behind it with the registers.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set gate [[net_driver [pin_net $inst clk]] getInst]
    $gate swapMaster [[ord::get_db] findMaster $sram_clock_gate]
}

# ------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------

# Both trees start at their pins on the south edge. Gated branches are
# balanced against the free ones, so the unit gates hang high in the core
# tree and the stage gates below them.
set spares [expr {[info exists ::env(SPARE_PREFIX)] ? $::env(SPARE_PREFIX) : ""}]
if {$spares ne ""} { set spare_pins [detach_spare_clocks $spares] }
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer

# Port budgets count from the built tree from here on.
set clock_tree_built 1
read_constraints
balance_clock_root clk_fabric clk_core $clock_delay_buffer slow
if {$spares ne ""} {
    build_spare_tree $spare_pins $spares $clock_buffers $clock_root_buffer $clock_delay_buffer slow
}
detailed_placement

# ------------------------------------------------------------------
# Scan order
# ------------------------------------------------------------------

scan_restitch $pnr_dir/scan_chains_place.txt $pnr_dir/scan_chains.txt

# ------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------

estimate_parasitics -placement

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
check_vt_share
global_connect

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

estimate_parasitics -placement
report_clock_latency_summary $reports/3_cts_latency.rpt
report_port_registers $reports/3_cts_port_registers.rpt
report_buffer_tree scan_en $reports/3_cts_scan_enable.rpt
report_corner_slack $reports/3_cts_slack.rpt
report_unit_slack $reports/3_cts_units.rpt
report_unit_paths $reports/3_cts_unit_paths.rpt
report_checks -path_delay min -group_path_count 10 -format end > $reports/3_cts_hold_endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_cts_drv.rpt
report_cell_mix $reports/3_cts_cells.rpt
write_stage
