# ------------------------------------------------------------------
# edge_eco.tcl    Steps of release 3.0's routing ECO in the edge band
# ------------------------------------------------------------------

# Read by flow/edge_eco.tcl on the routed block, whose detailed router was
# kept out of release 1.0's open abstract area with a margin of one track
# pitch (flow/edge_keepouts.py --around). Each step names the nets that it
# reroutes, the nets that it holds unrouted, and keep-outs of its own in
# microns. The causes come from the route stage's DRC report and from the
# abstract compared with release 1.0's (run record of release 3.0).

set edge_eco_steps {
    {{scan_in[6] scan_out[7] scan_in[10] scan_out[10]} {} {}}
    {{scan_out[10]} {scan_in[10]} {{M3 187.450 0.300 187.620 2.000}}}
    {{scan_in[10]} {} {}}
    {{scan_out[14]} {scan_in[14]} {{M3 232.420 0.300 232.580 2.000}}}
    {{scan_in[14]} {} {{M4 232.540 0.375 232.700 0.420} {M5 232.560 0.405 232.680 0.600}}}
    {{scan_out[15] net1965 cfg_in_tdata[6] tx_valid} {} {
        {M4 244.970 0.300 245.300 0.400} {M4 104.763 82.644 104.900 82.692}
        {M4 145.800 0.300 146.245 0.700} {M3 146.150 0.300 146.250 0.700}
        {M3 0.300 81.000 0.440 81.175}}}
}

# 1. to 5. The route stage leaves M4 shorts between the scan input and
#    output of chains 10 and 14, whose pins stand 1 um apart on the south
#    edge, and between scan_in[6] and scan_out[7]. The cells of chains 10
#    and 14 sit the other way round from release 1.0's, as in release 2.0
#    (respin/edge_eco.tcl), so the router takes each scan input along its
#    output's released M4 track. Each output goes first, kept off the M3
#    column of its input's released escape (x = 187.533 and 232.497 um),
#    and each input then takes that escape: M4 at y = 0.348 um and the M3
#    column. scan_in[14] is kept off the M4 track at y = 0.396 um by its
#    pin, where its via would stand past the released pin.
# 6. Four line ends would stand past release 1.0's: scan_out[15]'s M4 patch
#    at the south edge, as in release 2.0; the M4 wire of net1965 by the
#    notch, which ends at x = 104.745 um where release 1.0's obstruction
#    ends at 104.738; an M4 jog of cfg_in_tdata[6] above release 1.0's M4
#    obstruction at the south edge, which the keep-outs send up its M5 pin
#    as in release 1.0; and tx_valid's M3 end at the west edge, 7 nm below
#    release 1.0's. A keep-out at a released end plus the layer's
#    end-of-line keep-out of 0.025 um allows the released end and nothing
#    past it; at the M3 end the keep-out reaches the released end itself.
