# ------------------------------------------------------------------
# pimc_flow.sdc    Functional constraints with scan enable free
# ------------------------------------------------------------------

# Placement and repair must see the scan paths too, so that the chains get
# hold buffers and scan_en a buffer tree.
set ::pimc_scan_free 1
source [file join [file dirname [info script]] pimc_func.sdc]
