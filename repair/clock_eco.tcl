# ------------------------------------------------------------------
# clock_eco.tcl    Release 3.0's clock ECO: one leaf buffer resized
# ------------------------------------------------------------------

# Read by flow/clock_eco.tcl on the routed block. The five count flops of
# the solver's divider sit near x = 222 um, 60 um west of their gate
# u_solver.u_divide_gate at x = 288 um. Their leaf buffer, a BUFx4 at the
# end of that wire, took 49 ps where its siblings, BUFx12f, take 33 ps, so
# the flops arrived at 277.7 ps at SS against a register mean of 252.5 ps:
# a register skew of 35.5 ps and, as a chain end in shift mode, a port skew
# of 25.5 ps (run record of release 3.0).

set clock_eco_resizes {
    {clkbuf_leaf_0__019807_ BUFx12f_ASAP7_75t_L}
}
