# ------------------------------------------------------------------
# pimc_flow.sdc    Functional constraints with scan enable free
# ------------------------------------------------------------------

# Placement and repair must also see what scan shift times: the chains, the
# resets and the crossings with both clocks in phase. These then get their
# hold buffers, and scan_en a buffer tree.
set ::pimc_scan_free 1
source [file join [file dirname [info script]] pimc_func.sdc]
