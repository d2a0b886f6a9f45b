# ------------------------------------------------------------------
# eco.tcl    Saturation counter ECO on the routed release
# ------------------------------------------------------------------

source flow/settings.tcl
source flow/scan.tcl
source flow/reports.tcl
source tools/eco.tcl
read_stage_input
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer

set block [ord::get_db_block]
set db    [ord::get_db]

# Release cells keep their places: they stay locked through placement,
# routing and repair. Fill goes, and comes back at the end.
remove_fillers
set release_insts [$block getInsts]
set release_nets  [$block getNets]
set release_status [dict create]
foreach inst $release_insts {
    set status [$inst getPlacementStatus]
    dict set release_status $inst $status
    if {$status eq "PLACED"} { $inst setPlacementStatus LOCKED }
}

# The edit session of the router opens before the first edit.
open_edit_session

# ------------------------------------------------------------------
# Queries
# ------------------------------------------------------------------

# Cells by name as written in the RTL, and registers by that name without
# the cell suffix of synthesis
set cells [dict create]
set registers [dict create]
foreach inst $release_insts {
    set name [plain_name $inst]
    dict set cells $name $inst
    if {[regexp {^([^$]+)\$} $name -> register]} { dict lappend registers $register $inst }
}

proc cell_named {name} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[string match "$name\$*" [plain_name $inst]]} { return $inst }
    }
    error "eco: no cell $name"
}

proc cell {name} {
    if {![dict exists $::cells $name]} { error "eco: no cell $name" }
    return [dict get $::cells $name]
}

# Names in the database escape the brackets of bus bits
proc db_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc register {name} {
    if {![dict exists $::registers $name]} { error "eco: no register $name" }
    set found [dict get $::registers $name]
    if {[llength $found] != 1} { error "eco: [llength $found] registers named $name" }
    return [lindex $found 0]
}

proc register_net {name pin} {
    set net [pin_net [register $name] $pin]
    if {$net eq "NULL"} { error "eco: $name/$pin is on no net" }
    return $net
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The core reset leaves its synchronizer's bypass gate and spreads over a
# tree of buffers. Of the nets of that tree, the one whose driver lies
# nearest to the given place serves the ECO logic.
proc nearest_tree_net {root_inst root_pin place} {
    set best ""
    set best_distance inf
    set queue [list [pin_net $root_inst $root_pin]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set driver [net_driver $net]
        set reach [distance [inst_centre [$driver getInst]] $place]
        if {$reach < $best_distance} {
            set best $net
            set best_distance $reach
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
            lappend queue [pin_net $inst Y]
        }
    }
    return $best
}

# ------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------

source $::env(ECO_CELLS)

set registers_unit u_cfg.u_registers
set file_place [inst_centre [register $registers_unit.local_value\[0\]]]

set taps [dict create]
dict set taps clk            [register_net $registers_unit.bus_valid CLK]
dict set taps scan_en        [register_net $registers_unit.bus_valid SE]
dict set taps bus_valid_next [register_net $registers_unit.bus_valid D]
dict set taps difference_clk [register_net u_rx.res_data\[0\] CLK]
dict set taps reset          [nearest_tree_net [cell u_rst_core.u_reset] Y $file_place]

# Register values, inverted at the QN pins
set inverted {
    pair_sample_n      u_rx.pair_sample        0 31
    pair_estimate_n    u_rx.pair_estimate      0 31
    res_branch_n       u_rx.res_branch         0 1
    address_n          u_cfg.u_parser.address  2 12
    header_end_n       u_cfg.u_parser.header_end 2 12
    state_n            u_cfg.u_parser.state    0 2
    opcode_n           u_cfg.u_parser.opcode   0 3
    count_n            u_cfg.u_parser.count    0 7
    request_kind_n     u_cfg.u_registers.request_kind    0 4
    request_address_n  u_cfg.u_registers.request_address 0 1
    read_kind_n        u_cfg.u_registers.read_kind       0 4
    read_index_n       u_cfg.u_registers.read_index      0 1
}
foreach {port register low high} $inverted {
    for {set bit $low} {$bit <= $high} {incr bit} {
        dict set taps "$port\[$bit\]" [register_net "$register\[$bit\]" QN]
    }
}
dict set taps difference_valid_n [register_net u_rx.difference_valid QN]
dict set taps header_last_n      [register_net u_cfg.u_parser.header_last QN]

# Edited registers: the release net at D enters the ECO logic, and a new
# net from it drives D.
set edits {
    request_kind  u_cfg.u_registers.request_kind {0 4}
    read_kind     u_cfg.u_registers.read_kind    {0 4}
    local_value   u_cfg.u_registers.local_value  {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}
    status        u_cfg.u_parser.status          {1}
}
set edited_nets {}
foreach {port register bits} $edits {
    set index 0
    foreach bit $bits {
        set suffix [expr {[llength $bits] > 1 ? "\[$index\]" : ""}]
        set d [[register "$register\[$bit\]"] findITerm D]
        set old [$d getNet]
        set new [odb::dbNet_create $block "eco_${port}_$index"]
        $d disconnect
        $d connect $new
        dict set taps "${port}_next$suffix" $old
        dict set taps "${port}_eco$suffix" $new
        lappend edited_nets $old $new
        incr index
    }
}

foreach {direction port} $eco_ports {
    if {![dict exists $taps $port]} { error "eco: port $port of the ECO logic has no net in the block" }
}

# ------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------

# Flops go in as their scan twins, with scan enable from the register file.
set new_insts {}
set new_flops {}
foreach cell $eco_cells {
    lassign $cell name master pins
    if {[regexp {^(\w+?)_(ASAP7_75t_\w+)$} $master -> kind flavour] && [dict exists $scan_twins $kind]} {
        set master "[dict get $scan_twins $kind]_$flavour"
    }
    set master_object [$db findMaster $master]
    if {$master_object eq "NULL"} { error "eco: no master $master" }
    set inst [odb::dbInst_create $block $master_object [db_name $name]]
    if {$inst eq "NULL"} { error "eco: cannot create $name" }
    foreach {pin net_name} $pins {
        if {[dict exists $taps $net_name]} {
            set net [dict get $taps $net_name]
        } else {
            set net [$block findNet $net_name]
            if {$net eq "NULL"} { set net [odb::dbNet_create $block $net_name] }
        }
        [$inst findITerm $pin] connect $net
    }
    if {[$inst findITerm SE] ne "NULL" && [$inst findITerm SI] ne "NULL"} {
        [$inst findITerm SE] connect [dict get $taps scan_en]
        lappend new_flops $inst
    }
    lappend new_insts $inst
}
puts "eco: [llength $new_insts] cells, [llength $new_flops] flops"

# ------------------------------------------------------------------
# Places
# ------------------------------------------------------------------

# The overflow logic, the fan-in of the new flag register, goes beside the
# RX difference register, and the rest beside the register file. Each new
# cell starts at the mean of the placed pins of its own side that it shares
# nets with, the new cells' own once they have places; legalization
# follows.
set new_set [dict create]
foreach inst $new_insts { dict set new_set $inst 1 }
set rx_side [dict create]
set queue [list [[cell_named u_rx.res_clipped] findITerm D]]
while {[llength $queue]} {
    set queue [lassign $queue iterm]
    set driver [net_driver [$iterm getNet]]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![dict exists $new_set $inst] || [dict exists $rx_side $inst]} continue
    dict set rx_side $inst 1
    foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend queue $input }
    }
}

proc on_rx_side {inst} {
    if {[dict exists $::new_set $inst]} { return [dict exists $::rx_side $inst] }
    return [string match u_rx.* [plain_name $inst]]
}

proc net_places {net placed side} {
    set places {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[dict exists $placed $inst] && [on_rx_side $inst] == $side} { lappend places [dict get $placed $inst] }
    }
    return $places
}

set placed [dict create]
foreach inst $release_insts {
    if {[[$inst getMaster] getType] eq "CORE"} { dict set placed $inst [inst_centre $inst] }
}
set clock_nets [list [dict get $taps clk] [dict get $taps difference_clk] [dict get $taps scan_en] [dict get $taps reset]]
set waiting $new_insts
for {set round 0} {[llength $waiting] && $round < 20} {incr round} {
    set still {}
    set found {}
    foreach inst $waiting {
        set side [on_rx_side $inst]
        set places {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || $net in $clock_nets || [$net getSigType] in {POWER GROUND}} continue
            lappend places {*}[net_places $net $placed $side]
        }
        if {[llength $places] == 0} {
            lappend still $inst
            continue
        }
        set x 0
        set y 0
        foreach place $places {
            set x [expr {$x + [lindex $place 0]}]
            set y [expr {$y + [lindex $place 1]}]
        }
        dict set found $inst [list [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]]
    }
    dict for {inst place} $found {
        dict set placed $inst $place
        $inst setLocation {*}$place
        $inst setPlacementStatus PLACED
    }
    set waiting $still
}
if {[llength $waiting]} { error "eco: [llength $waiting] new cells share no net with a placed cell of their side" }

# The rows beside the register file are full, and cells that start there
# end up strewn over tens of microns. The register file's side is drawn
# together towards the emptiest window of 20 um nearby.
set bin [expr {10 * [$block getDbUnitsPerMicron]}]
set used [dict create]
foreach inst $release_insts {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    lassign [$inst getLocation] x y
    set key [list [expr {$x / $bin}] [expr {$y / $bin}]]
    dict incr used $key [expr {[$master getWidth] * [$master getHeight]}]
}
lassign $file_place file_x file_y
set reach 3
set best_free -1
for {set i -$reach} {$i < $reach} {incr i} {
    for {set j -$reach} {$j < $reach} {incr j} {
        set free 0
        foreach di {0 1} {
            foreach dj {0 1} {
                set key [list [expr {$file_x / $bin + $i + $di}] [expr {$file_y / $bin + $j + $dj}]]
                if {![dict exists $used $key]} continue
                incr free [expr {$bin * $bin - [dict get $used $key]}]
            }
        }
        if {$free > $best_free} {
            set best_free $free
            set anchor [list [expr {($file_x / $bin + $i + 1) * $bin}] [expr {($file_y / $bin + $j + 1) * $bin}]]
        }
    }
}
# Cells on a release net stay where they are: the edits beside the
# registers that they feed, and the first cell behind each tap beside its
# register, so that a tap adds no long wire to a release net.
proc on_release_net {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || $net in $::clock_nets || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
            if {![dict exists $::new_set [$other getInst]]} { return 1 }
        }
    }
    return 0
}

set pull 0.25
foreach inst $new_insts {
    if {[on_rx_side $inst] || [on_release_net $inst]} continue
    lassign [dict get $placed $inst] x y
    set x [expr {int([lindex $anchor 0] + $pull * ($x - [lindex $anchor 0]))}]
    set y [expr {int([lindex $anchor 1] + $pull * ($y - [lindex $anchor 1]))}]
    $inst setLocation $x $y
}
set micron [$block getDbUnitsPerMicron]
puts [format "eco: register file side drawn to (%.1f, %.1f) um, %.0f um2 free around it" \
    [expr {double([lindex $anchor 0]) / $micron}] [expr {double([lindex $anchor 1]) / $micron}] \
    [expr {double($best_free) / $micron / $micron}]]
puts "eco: [dict size $rx_side] cells beside the RX difference register, [expr {[llength $new_insts] - [dict size $rx_side]}] beside the register file"

# A gate that clocks more flops than a leaf buffer of the tree does gets
# leaf buffers of its own, one for each group of flops by place. Without
# them, the counters' gate drove 64 flops and its clock rose in 114 ps at
# TT, against the 60 ps limit.
set leaf_size 16
set leaf_buffer BUFx6f_ASAP7_75t_L
set leaves 0
foreach gate $new_insts {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set gated [pin_net $gate GCLK]
    set sinks {}
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal]} { lappend sinks $iterm }
    }
    if {[llength $sinks] <= $leaf_size} continue

    # Groups of sinks in order of place, along x within bands of y
    set order {}
    foreach iterm $sinks {
        lassign [[$iterm getInst] getLocation] x y
        lappend order [list [expr {$y / (2 * [$block getDbUnitsPerMicron])}] $x $iterm]
    }
    set order [lsort -integer -index 1 [lsort -integer -index 0 $order]]
    set groups [expr {([llength $sinks] + $leaf_size - 1) / $leaf_size}]
    set size [expr {([llength $sinks] + $groups - 1) / $groups}]
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $order [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
        set name "eco_clock_leaf_$leaves"
        set buffer [odb::dbInst_create $block [$db findMaster $leaf_buffer] $name]
        set net [odb::dbNet_create $block "${name}_net"]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $gated
        [$buffer findITerm Y] connect $net
        set x 0
        set y 0
        foreach member $members {
            set iterm [lindex $member 2]
            $iterm disconnect
            $iterm connect $net
            lassign [[$iterm getInst] getLocation] sink_x sink_y
            set x [expr {$x + $sink_x}]
            set y [expr {$y + $sink_y}]
        }
        $buffer setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
        $buffer setPlacementStatus PLACED
        lappend new_insts $buffer
        incr leaves
    }
    puts "eco: [plain_name $gate] drives [llength $sinks] clock pins through $groups leaf buffers"
}

# Only the new cells move in legalization.
detailed_placement
check_placement

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

# Each new flop joins the chain whose flop on the core clock lies nearest to
# it, and no chain grows past the shortest by more than chain_spread flops,
# the floorplan check's spread (1% of the mean length). The flops join a
# chain in a run after that nearest flop, ordered by a walk from it.
set chain_spread 11
set scan_buffer BUFx2_ASAP7_75t_L
set chain_lines {}
set chain_file [open $::env(ECO_CHAINS)]
foreach line [split [read $chain_file] \n] {
    if {$line eq "" || [string match #* $line]} continue
    lappend chain_lines $line
}
close $chain_file

set lengths [dict create]
foreach line $chain_lines {
    if {[lindex $line 3] eq "flop"} { dict incr lengths [lindex $line 0] }
}
set shortest [tcl::mathfunc::min {*}[dict values $lengths]]

set anchors {}
foreach line $chain_lines {
    lassign $line chain - name kind clock
    if {$kind ne "flop" || $clock ne "clk_core"} continue
    lappend anchors [list $chain $name [inst_centre [cell $name]]]
}

set room [dict create]
dict for {chain length} $lengths { dict set room $chain [expr {$shortest + $chain_spread - $length}] }
set joins [dict create]
foreach flop $new_flops {
    set place [inst_centre $flop]
    set best ""
    set best_distance inf
    foreach anchor $anchors {
        lassign $anchor chain name anchor_place
        if {[dict get $room $chain] <= 0} continue
        set reach [distance $place $anchor_place]
        if {$reach < $best_distance} {
            set best $anchor
            set best_distance $reach
        }
    }
    lassign $best chain name
    dict set room $chain [expr {[dict get $room $chain] - 1}]
    dict lappend joins $chain [list $flop $name]
}

# A chain's new flops follow the anchor of the first flop that chose it.
proc walk_order {start flops} {
    set order {}
    set here $start
    while {[llength $flops]} {
        set best 0
        set best_distance inf
        for {set index 0} {$index < [llength $flops]} {incr index} {
            set reach [distance $here [inst_centre [lindex $flops $index]]]
            if {$reach < $best_distance} {
                set best $index
                set best_distance $reach
            }
        }
        set next [lindex $flops $best]
        lappend order $next
        set here [inst_centre $next]
        set flops [lreplace $flops $best $best]
    }
    return $order
}

set stitched 0
dict for {chain members} $joins {
    set anchor_name [lindex $members 0 1]
    set anchor [cell $anchor_name]
    set flops {}
    foreach member $members { lappend flops [lindex $member 0] }
    set flops [walk_order [inst_centre $anchor] $flops]

    # The element after the anchor in the chain file takes its scan input
    # from the last new flop, or the scan output port does.
    set at [lsearch -exact -index 2 $chain_lines $anchor_name]
    set next_line [lindex $chain_lines [expr {$at + 1}]]
    if {$next_line ne "" && [lindex $next_line 0] == $chain} {
        set next_inst [cell [lindex $next_line 2]]
        set next_pin [$next_inst findITerm [expr {[lindex $next_line 3] eq "lockup" ? "D" : "SI"}]]
        set net [$next_pin getNet]
        $next_pin disconnect
    } else {
        set next_pin ""
        set bterm [$block findBTerm "scan_out\[$chain\]"]
        set net [$bterm getNet]
    }
    # The run's scan input leaves the release net through a buffer beside
    # the anchor, so that its wire to the new flops loads no release path.
    set head [odb::dbInst_create $block [$db findMaster $scan_buffer] "eco_scan_head_$chain"]
    $head setLocation {*}[$anchor getLocation]
    $head setPlacementStatus PLACED
    [$head findITerm A] connect $net
    set previous_net [odb::dbNet_create $block "eco_scan_head_${chain}_net"]
    [$head findITerm Y] connect $previous_net
    lappend new_insts $head
    foreach flop $flops {
        [$flop findITerm SI] connect $previous_net
        set previous_net [pin_net $flop QN]
        if {$previous_net eq "NULL"} {
            set previous_net [odb::dbNet_create $block "scan_[$flop getName]_qn"]
            [$flop findITerm QN] connect $previous_net
        }
        incr stitched
    }
    if {$next_pin ne ""} {
        $next_pin connect $previous_net
    } else {
        $bterm disconnect
        $bterm connect $previous_net
    }

    # The chain file gets the new flops after the anchor.
    set added {}
    foreach flop $flops { lappend added [list $chain 0 [plain_name $flop] flop clk_core] }
    set chain_lines [linsert $chain_lines [expr {$at + 1}] {*}$added]
}

detailed_placement
check_placement

set out [open $pnr_dir/scan_chains.txt w]
puts $out "# chain position instance kind clock, from scan_in\[chain\] to scan_out\[chain\]"
set position 0
set current ""
foreach line $chain_lines {
    lassign $line chain - name kind clock
    if {$chain ne $current} {
        set position 0
        set current $chain
    }
    puts $out "$chain [incr position] $name $kind $clock"
}
close $out
puts "eco: $stitched flops stitched into chains [lsort -integer [dict keys $joins]]"

# ------------------------------------------------------------------
# Record of the edit
# ------------------------------------------------------------------

set touched [dict create]
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] 1 }
    }
}
foreach net $edited_nets { dict set touched [$net getName] 1 }
set out [open $pnr_dir/eco_nets.txt w]
foreach name [lsort [dict keys $touched]] { puts $out $name }
close $out
set out [open $pnr_dir/eco_cells.txt w]
foreach inst $new_insts { puts $out "[plain_name $inst] [[$inst getMaster] getName]" }
close $out
puts "eco: [dict size $touched] nets touched"

# A gate takes about as long as three buffers of the tree, so the new gates
# take the clock three levels above the leaf of the register file. Their
# flops then see the clock close to the registers around them, not a gate
# delay after them.
set gate_levels 3
proc tree_net_above {net levels} {
    for {set level 0} {$level < $levels} {incr level} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} break
        set buffer [$driver getInst]
        if {![string match BUF* [[$buffer getMaster] getName]]} break
        set net [pin_net $buffer A]
    }
    return $net
}
set gate_clock [tree_net_above [dict get $taps clk] $gate_levels]
foreach inst $new_insts {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set clk [$inst findITerm CLK]
    $clk disconnect
    $clk connect $gate_clock
}
puts "eco: clock gates on [$gate_clock getName], driven by [plain_name [[net_driver $gate_clock] getInst]]"

global_connect
write_db $pnr_dir/eco_1_insert.odb
write_def $pnr_dir/eco_1_insert.def

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

set routed [route_edits [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $reports/eco_2_route_drc.rpt]]
puts "eco: routed $routed"
write_db $pnr_dir/eco_2_route.odb

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

# Only the new cells and the nets that the edit touched may change. Clock
# nets keep their wires, and the tree keeps its cells.
set keep_nets 0
foreach net $release_nets {
    if {![dict exists $touched [$net getName]] || [$net getSigType] eq "CLOCK"} {
        $net setDoNotTouch 1
        incr keep_nets
    }
}
foreach net [list [dict get $taps clk] [dict get $taps difference_clk] $gate_clock] { $net setDoNotTouch 1 }
foreach inst $release_insts { $inst setDoNotTouch 1 }
puts "eco: [llength $release_insts] release cells and $keep_nets release nets held"

# The new paths get a setup margin of 10 ps for the difference between the
# flow's extraction and sign-off's.
set eco_setup_margin 10
repair_edits $eco_setup_margin $routed_hold_margin $bottom_layer $top_layer

foreach net $release_nets { if {[$net isDoNotTouch]} { $net setDoNotTouch 0 } }
foreach inst $release_insts { $inst setDoNotTouch 0 }

# The release cells must not have moved.
dict for {inst status} $release_status {
    if {$status eq "PLACED"} { $inst setPlacementStatus PLACED }
}

# The router can leave a ring of wire on a rerouted net, which the wiring
# check of the final stage counts as a fault.
set left [mend_routing]
if {$left > 0} { error "eco: $left router markers left after mending" }
write_db $pnr_dir/eco_3_repair.odb

# ------------------------------------------------------------------
# Fill and reports
# ------------------------------------------------------------------

check_antennas -report_file $reports/eco_3_antennas.rpt
filler_placement $fill_cells
global_connect
check_placement

extract_routed
report_corner_slack $reports/eco_4_fill_slack.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_4_fill_drv.rpt

# Every cell that the ECO added, the repair's buffers too, for the run
# record and the picture
set release_set [dict create]
foreach inst $release_insts { dict set release_set $inst 1 }
set out [open $pnr_dir/eco_added.txt w]
set added 0
set added_area 0
foreach inst [$block getInsts] {
    if {[dict exists $release_set $inst]} continue
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]]} continue
    puts $out "[plain_name $inst] [$master getName]"
    incr added
    incr added_area [expr {[$master getWidth] * [$master getHeight]}]
}
close $out
set micron [$block getDbUnitsPerMicron]
puts [format "eco: %d cells added, %.1f um2" $added [expr {double($added_area) / $micron / $micron}]]
write_stage
