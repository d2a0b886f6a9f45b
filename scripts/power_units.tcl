# ------------------------------------------------------------------
# power_units.tcl    Typical-corner power of every cell, one run
# ------------------------------------------------------------------

set database $::env(POWER_ODB)
set out      $::env(POWER_UNITS_OUT)
source tools/layout.tcl

# ------------------------------------------------------------------
# Design at the typical corner
# ------------------------------------------------------------------

foreach lib [concat $::env(LIB_TYPICAL) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_db $database
read_sdc $::env(POWER_SDC)

# ------------------------------------------------------------------
# Parasitics and activity
# ------------------------------------------------------------------

source $::env(LAYER_RC_TCL)
use_extraction_rules $::env(RC_RULES)
extract_routed

read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)

# ------------------------------------------------------------------
# Power by group and by cell
# ------------------------------------------------------------------

# Both come from the same annotation, so the cells must add up to the
# groups before the sums are compared with the figures of the power run.
sta::redirect_string_begin
report_power -format json -digits 6
set groups [sta::redirect_string_end]

set cells [get_cells *]
sta::redirect_string_begin
report_power -instances $cells -format json -digits 6
set power [sta::redirect_string_end]

set file [open $out w]
puts $file "{\"database\": \"$database\", \"activity\": \"$::env(POWER_SAIF)\","
puts $file " \"groups\": $groups,"
puts $file " \"cells\": $power}"
close $file
puts "power by cell: [llength $cells] cells, $out"
