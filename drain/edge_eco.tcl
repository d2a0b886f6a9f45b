# ------------------------------------------------------------------
# edge_eco.tcl    Steps of release 3.1's routing ECO in the edge band
# ------------------------------------------------------------------

# Read by flow/edge_eco.tcl on the routed block, whose detailed router was
# kept out of release 1.0's open abstract area with a margin of one track
# pitch (flow/edge_keepouts.py --around). Each step names the nets that it
# reroutes, the nets that it holds unrouted, and keep-outs of its own in
# microns.

set edge_eco_steps {
    {{scan_in[6] scan_out[7]} {} {}}
    {{scan_out[14]} {scan_in[14]} {{M3 232.420 0.300 232.580 2.000}}}
    {{scan_in[14]} {} {{M4 232.540 0.375 232.700 0.420} {M5 232.560 0.405 232.680 0.600}}}
    {{_075738_ net973} {} {
        {M4 104.763 81.636 104.900 81.684} {M4 104.763 87.636 104.900 87.684}
        {M5 110.900 78.440 110.980 78.469}}}
}

# 1. The route stage leaves an M4 short between scan_in[6] and
#    scan_out[7], whose pins stand side by side on the south edge; both are
#    routed again.
# 2. and 3. It leaves an M4 short between the scan input and output of
#    chain 14, whose pins stand 1 um apart, because the router takes the
#    input along its output's released M4 track. The output goes first,
#    kept off the M3 column of the input's released escape (x = 232.497
#    um), and the input then takes that escape: M4 at y = 0.348 um and the
#    M3 column. scan_in[14] is kept off the M4 track at y = 0.396 um by its
#    pin, where its via would stand past the released pin.
# 4. Three line ends would stand past release 1.0's by the notch: the M4
#    wires of _075738_ on the tracks at y = 81.660 and 87.660 um, whose via
#    enclosures end at x = 104.753 um where release 1.0's obstruction ends
#    at 104.738, and the M5 via of net973 at x = 110.940 um, which reaches
#    down to y = 78.440 um where release 1.0's obstruction starts at 78.469.
#    A keep-out at a released end plus the layer's end-of-line keep-out of
#    0.025 um allows the released end and nothing past it; at the M5 end the
#    keep-out covers the open gap itself.
