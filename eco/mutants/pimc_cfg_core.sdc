# ------------------------------------------------------------------
# pimc_cfg_core.sdc    Clock of a mutated configuration core
# ------------------------------------------------------------------

create_clock -name clk_core -period 678.168 [get_ports clk]
