# ------------------------------------------------------------------
# pimc_shift.sdc    Scan shift mode constraints
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

# The tester drives both clock pins in phase at 100 MHz.
create_clock -name clk_core   -period 10000 [get_ports clk_core]
create_clock -name clk_fabric -period 10000 [get_ports clk_fabric]

set_clock_uncertainty -setup 20  [get_clocks clk_core]
set_clock_uncertainty -setup 120 [get_clocks clk_fabric]
set_clock_uncertainty -hold  10  [get_clocks {clk_core clk_fabric}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------

# Scan shift: reset synchronizers bypassed, every flop loads its scan input
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] pimc_common.sdc]
source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------
# Core clock ports
# ------------------------------------------------------------------

set core [at_mean_arrival clk_core]

set core_in [get_ports {tx_data[*] tx_valid tx_branch[*] rx_in_data[*] rx_in_valid rx_in_branch[*]
                        slot_strobe rst_core_n scan_in[*]}]
set_input_delay {*}$core -max 4000 $core_in
set_input_delay {*}$core -min 0    $core_in

set core_out [get_ports {rx_out_data[*] rx_out_valid rx_out_branch[*] scan_out[*]}]
set_output_delay {*}$core -max 4000 $core_out
set_output_delay {*}$core -min 0    $core_out

# ------------------------------------------------------------------
# Fabric clock ports
# ------------------------------------------------------------------

set fabric [at_mean_arrival clk_fabric]

set fabric_in [get_ports {cfg_in_tdata[*] cfg_in_tvalid cfg_in_tlast cfg_out_tready rst_fabric_n}]
set_input_delay {*}$fabric -max 4000 $fabric_in
set_input_delay {*}$fabric -min 0    $fabric_in

set fabric_out [get_ports {cfg_out_tdata[*] cfg_out_tvalid cfg_out_tlast cfg_in_tready}]
set_output_delay {*}$fabric -max 4000 $fabric_out
set_output_delay {*}$fabric -min 0    $fabric_out
