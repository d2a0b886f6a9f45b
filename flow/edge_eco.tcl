# ------------------------------------------------------------------
# edge_eco.tcl    Routing ECO of the edge band, inside a released abstract
# ------------------------------------------------------------------

# The detailed router, kept out of a released abstract's open area
# (flow/keepouts.tcl), can leave a few nets that it did not fit into the
# released wires' room: shorts where two port nets share two tracks, and
# line ends a few nm past the released ones. This stage reroutes such nets
# on the routed database, step by step, as the file EDGE_ECO lists them:
#
#   set edge_eco_steps {
#       {{NET ...} {HELD ...} {{LAYER x0 y0 x1 y1} ...}}
#   }
#
# Each step rips up and reroutes its nets, with the keep-outs and the
# step's own keep-outs in place, while its held nets are left unrouted and
# out of the router's reach; a later step routes them. Only the listed nets
# change, and no cell moves.

source flow/settings.tcl
source flow/regions.tcl
source flow/reports.tcl
source flow/keepouts.tcl
read_stage_input
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer

set block [ord::get_db_block]
source $::env(EDGE_ECO)
if {![info exists edge_eco_steps] || [llength $edge_eco_steps] == 0} {
    error "edge ECO: no steps in $::env(EDGE_ECO)"
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL" || $net eq ""} {
        error "edge ECO: no net $name"
    }
    return $net
}

proc unroute {net} {
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
        odb::dbWire_destroy $wire
    }
}

set keepouts [create_keepouts $::env(EDGE_KEEPOUTS)]
set index 0
foreach step $edge_eco_steps {
    incr index
    if {[llength $step] != 3} {
        error "edge ECO: step $index is not {nets held keep-outs}: $step"
    }
    lassign $step nets held boxes
    set temporary {}
    foreach box $boxes {
        lappend temporary [create_keepout {*}$box]
    }
    foreach name $held {
        set net [find_net $name]
        unroute $net
        $net setSpecial
    }
    global_route -start_incremental
    foreach name $nets {
        unroute [find_net $name]
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $reports/5_1_edge_drc_$index.rpt -verbose 1
    remove_keepouts $temporary
    foreach name $held {
        [find_net $name] clearSpecial
    }
    puts "edge ECO: step $index rerouted [join $nets {, }][expr {$held eq {} ? {} : " with [join $held {, }] held"}]"
}
remove_keepouts $keepouts

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

extract_routed
report_corner_slack $reports/5_1_edge_slack.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_1_edge_drv.rpt
write_stage
