# ------------------------------------------------------------------
# pimc_recovery_eco.sdc    Release 1.2 ECO logic synthesized alone
# ------------------------------------------------------------------

# No clock: the logic is combinational. Its ports join release nets, so
# they get no delays, and layout repairs the joined paths.
set_max_transition 60 [current_design]
