# ------------------------------------------------------------------
# clock_eco.tcl    Routing ECO: clock tree buffers resized
# ------------------------------------------------------------------

# Where the clock tree builder leaves a weak leaf buffer at the end of a
# long wire, its sinks arrive late and set the register skew. This stage
# gives such buffers the size of their siblings on the routed block, as
# the file CLOCK_ECO lists them:
#
#   set clock_eco_resizes {
#       {BUFFER_INSTANCE MASTER}
#   }
#
# Only the resized cells are placed again and only their nets are routed
# again.

source flow/settings.tcl
source flow/regions.tcl
source flow/reports.tcl
source tools/eco.tcl
read_stage_input
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer

set block [ord::get_db_block]
set db [ord::get_db]
source $::env(CLOCK_ECO)
if {![info exists clock_eco_resizes] || [llength $clock_eco_resizes] == 0} {
    error "clock ECO: no buffers in $::env(CLOCK_ECO)"
}

# Fill comes out before the edit, so that a resized cell can be legalized,
# and goes back in once the nets are routed.
remove_fillers
open_edit_session

foreach resize $clock_eco_resizes {
    lassign $resize name master_name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "clock ECO: no cell $name" }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "clock ECO: no master $master_name" }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
        error "clock ECO: $name drives no clock net"
    }
    set old [[$inst getMaster] getName]
    $inst swapMaster $master
    puts "clock ECO: $name from $old to $master_name, driving [$output getName]"
}

set routed [route_edits [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $reports/5_2_clock_drc.rpt]]
puts "clock ECO: routed $routed"
set left [mend_routing]
puts "clock ECO: $left router markers left"
if {$left > 0} { error "clock ECO: $left router markers left" }

filler_placement $fill_cells
global_connect
check_placement

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

extract_routed
report_corner_slack $reports/5_2_clock_slack.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_2_clock_drv.rpt
write_stage
