# ------------------------------------------------------------------
# pimc_eco.sdc    Clocks of the ECO logic, synthesized alone
# ------------------------------------------------------------------

# The ECO logic lands in leftover sites, some way from its taps, and is
# synthesized for three quarters of the core clock period to leave room
# for that wire.
create_clock -name clk_core -period 508.6 [get_ports {clk difference_clk}]
set_clock_uncertainty -setup 20 [get_clocks clk_core]

# The taps are register outputs and the edited nets feed register D pins:
# a clock-to-output and some wire on one side, setup and wire on the other.
set_input_delay  150 -clock clk_core [delete_from_list [all_inputs] [get_ports {clk difference_clk}]]
set_output_delay 150 -clock clk_core [all_outputs]
set_case_analysis 0 [get_ports scan_en]
