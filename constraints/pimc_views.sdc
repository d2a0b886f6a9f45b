# ------------------------------------------------------------------
# pimc_views.sdc    Functional constraints for the timing views
# ------------------------------------------------------------------

# The top level drives the ports with cells of its own, and a timing model
# that counted the drivers given here would count them twice. The
# functional constraints are therefore read with set_driving_cell off.
rename set_driving_cell pimc_set_driving_cell
proc set_driving_cell {args} {}

try {
    source [file join [file dirname [info script]] pimc_func.sdc]
} finally {
    rename set_driving_cell {}
    rename pimc_set_driving_cell set_driving_cell
}
