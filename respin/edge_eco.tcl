# ------------------------------------------------------------------
# edge_eco.tcl    Steps of the re-spin's routing ECO in the edge band
# ------------------------------------------------------------------

# Read by flow/edge_eco.tcl on the routed re-spin, whose detailed router
# was kept out of release 1.0's open abstract area with a margin of one
# track pitch (flow/edge_keepouts.py --around). Each step names the nets
# that it reroutes, the nets that it holds unrouted, and keep-outs of its
# own in microns. The causes come from the route stage's DRC report and
# from the abstract compared with release 1.0's (run record of run 25,
# section 1).

set edge_eco_steps {
    {{scan_in[10] scan_out[10] scan_in[14] scan_out[14]} {} {}}
    {{scan_out[10]} {scan_in[10]} {{M3 187.450 0.300 187.620 2.000}}}
    {{scan_in[10]} {} {}}
    {{scan_out[15] net7984} {} {{M4 244.970 0.300 245.300 0.400} {M4 105.084 82.056 105.138 82.128}}}
}

# 1. The route stage left M4 shorts between the scan input and output of
#    chains 10 and 14, whose pins stand 1 um apart on the south edge.
#    Rerouted alone, chain 14 routes clean.
# 2. Chain 10's cells sit the other way round from release 1.0's, so the
#    router takes scan_in[10] along scan_out[10]'s released M4 track. Its
#    output goes first, kept off the M3 column of scan_in[10]'s released
#    escape at x = 187.533 um, so that it takes its own released escape
#    west to x = 185.805 um.
# 3. scan_in[10] then takes its released escape: M4 at y = 0.348 um and the
#    M3 column at x = 187.533 um.
# 4. Two line ends stand past release 1.0's: scan_out[15]'s M4 patch at the
#    south edge ends at x = 244.949 um against 244.945, and net7984's M4
#    wire by the notch ends at x = 105.077 um against 105.059. A keep-out
#    at each released line end plus the layer's end-of-line keep-out of
#    0.025 um allows the released end and nothing past it.
