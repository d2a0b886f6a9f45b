# ------------------------------------------------------------------
# pimc_func.sdc    Functional mode constraints
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

create_clock -name clk_core   -period 678.168 [get_ports clk_core]
create_clock -name clk_fabric -period 4069.01 [get_ports clk_fabric]

set_clock_uncertainty -setup 20  [get_clocks clk_core]
set_clock_uncertainty -setup 120 [get_clocks clk_fabric]
set_clock_uncertainty -hold  10  [get_clocks {clk_core clk_fabric}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------

# The flow sets pimc_scan_free to leave scan_en free, so that placement
# and repair see the scan paths as well.
set scan_free [expr {[info exists ::pimc_scan_free] && $::pimc_scan_free}]

# Functional mode: test bypasses and scan shift are off
set_case_analysis 0 [get_ports test_mode]
if {!$scan_free} {
    # Scan shift is off in functional mode
    set_case_analysis 0 [get_ports scan_en]
}

source [file join [file dirname [info script]] pimc_common.sdc]
source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------
# Core clock interfaces
# ------------------------------------------------------------------

set core [at_mean_arrival clk_core]

# Transmit in
set tx_in [get_ports {tx_data[*] tx_valid tx_branch[*]}]
set_input_delay {*}$core -max 270 $tx_in
set_input_delay {*}$core -min 0   $tx_in

# Receive in
set rx_in [get_ports {rx_in_data[*] rx_in_valid rx_in_branch[*]}]
set_input_delay {*}$core -max 240 $rx_in
set_input_delay {*}$core -min 0   $rx_in

# Receive out
set rx_out [get_ports {rx_out_data[*] rx_out_valid rx_out_branch[*]}]
set_output_delay {*}$core -max 240 $rx_out
set_output_delay {*}$core -min 0   $rx_out

# Slot strobe
set_input_delay {*}$core -max 300 [get_ports slot_strobe]
set_input_delay {*}$core -min 0   [get_ports slot_strobe]

# ------------------------------------------------------------------
# Fabric clock interfaces
# ------------------------------------------------------------------

set fabric [at_mean_arrival clk_fabric]

# Configuration in and out
set cfg_in  [get_ports {cfg_in_tdata[*] cfg_in_tvalid cfg_in_tlast cfg_out_tready}]
set cfg_out [get_ports {cfg_out_tdata[*] cfg_out_tvalid cfg_out_tlast cfg_in_tready}]
set_input_delay  {*}$fabric -max 1800 $cfg_in
set_input_delay  {*}$fabric -min 0    $cfg_in
set_output_delay {*}$fabric -max 1800 $cfg_out
set_output_delay {*}$fabric -min 0    $cfg_out

# ------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------

set scan_in  [get_ports {scan_in[*]}]
set scan_out [get_ports {scan_out[*]}]
if {$scan_free} {
    # The shift budget of 4 ns is held inside one core period here, which
    # is stricter than the tester needs.
    set scan_control [get_ports {scan_en scan_in[*]}]
    set_input_delay  {*}$core -max 0 $scan_control
    set_input_delay  {*}$core -min 0 $scan_control
    set_output_delay {*}$core -max 0 $scan_out
    set_output_delay {*}$core -min 0 $scan_out
} else {
    set_input_delay  {*}$core -max 0 $scan_in
    set_input_delay  {*}$core -min 0 $scan_in
    set_output_delay {*}$core -max 0 $scan_out
    set_output_delay {*}$core -min 0 $scan_out
    # The chain ends are live in every mode, but the tester drives and
    # strobes them only while shifting, which pimc_shift.sdc times. A chain
    # may start or end in either clock domain, so the ports are bounded, not cut.
    set_max_delay 678 -ignore_clock_latency -from $scan_in
    set_max_delay 678 -ignore_clock_latency -to $scan_out
    # Hold at the chain ends is checked in shift mode.
    set_false_path -hold -from $scan_in
    set_false_path -hold -to $scan_out
}

# ------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------

# Both resets are asserted asynchronously and released through a two-stage
# synchronizer, so their paths are bounded to one core period instead of
# being timed against a clock edge.
set_max_delay 678 -ignore_clock_latency -from [get_ports {rst_core_n rst_fabric_n}]
if {!$scan_free} {
    # Removal is met by the synchronizer, not by the port timing.
    set_false_path -hold -from [get_ports {rst_core_n rst_fabric_n}]
} else {
    # Scan shift times the resets against their clocks from a zero minimum
    # delay, so the flow pads the removal paths to the synchronizers.
    set_input_delay {*}$core   -min 0 [get_ports rst_core_n]
    set_input_delay {*}$fabric -min 0 [get_ports rst_fabric_n]
}

# ------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------

# The clocks cross by Gray-coded FIFO pointers into pimc_sync, by the FIFO
# words that those pointers qualify, by each domain's reset into the other
# domain's reset synchronizer, and by the levels of the reset handshake into
# pimc_sync. Bounding every crossing to one core period keeps pointer skew
# below one pointer step.
set_max_delay 678 -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]
set_max_delay 678 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric]
# Scan shift clocks both domains in phase and times these paths, so the flow
# keeps their hold checks and pads them.
if {!$scan_free} {
    # Hold across the crossings is covered by the synchronizers' two stages.
    set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]
    set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]
}
