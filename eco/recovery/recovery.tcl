# ------------------------------------------------------------------
# recovery.tcl    Power recovery ECO on the routed release 1.1
# ------------------------------------------------------------------

source flow/settings.tcl
source flow/scan.tcl
source flow/reports.tcl
source tools/eco.tcl
read_stage_input
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer

set block  [ord::get_db_block]
set db     [ord::get_db]
set micron [$block getDbUnitsPerMicron]

# Start cells stay locked through placement, routing and repair. Fill
# goes, and comes back at the end.
remove_fillers
set start_insts  [$block getInsts]
set start_nets   [$block getNets]
set start_status [dict create]
set start_places [dict create]
foreach inst $start_insts {
    set status [$inst getPlacementStatus]
    dict set start_status $inst $status
    dict set start_places $inst [$inst getLocation]
    if {$status eq "PLACED"} { $inst setPlacementStatus LOCKED }
}

open_edit_session

# ------------------------------------------------------------------
# Queries
# ------------------------------------------------------------------

# A register by its RTL name, without the cell suffix of synthesis
set registers [dict create]
foreach inst $start_insts {
    set name [plain_name $inst]
    set at [string first \$ $name]
    if {$at > 0} { dict lappend registers [string range $name 0 [expr {$at - 1}]] $inst }
}

proc register {name} {
    set found [expr {[dict exists $::registers $name] ? [dict get $::registers $name] : {}}]
    if {[llength $found] != 1} { error "recovery: [llength $found] registers named $name" }
    return [lindex $found 0]
}

proc start_cell {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "recovery: no cell $name" }
    return $inst
}

proc net_at {inst pin} {
    set net [pin_net $inst $pin]
    if {$net eq "NULL"} { error "recovery: [plain_name $inst]/$pin is on no net" }
    return $net
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Input pins of a net that carry its function, without scan inputs
proc function_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] in {SI SE}} continue
        lappend loads $iterm
    }
    return $loads
}

proc is_register {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} { return 1 }
    foreach mterm [$master getMTerms] {
        if {[$mterm getName] in {CLK GCLK}} { return 1 }
    }
    return 0
}

# Registers, clock gates and macros that a pin reaches through logic alone
proc reached_registers {iterm} {
    set found [dict create]
    set seen [dict create]
    set queue [list $iterm]
    while {[llength $queue]} {
        set queue [lassign $queue pin]
        set inst [$pin getInst]
        if {[dict exists $seen $inst]} continue
        dict set seen $inst 1
        if {[is_register $inst]} {
            dict set found [plain_name $inst] 1
            continue
        }
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            lappend queue {*}[function_loads [$output getNet]]
        }
    }
    return [dict keys $found]
}

proc only_in {names prefix} {
    if {[llength $names] == 0} { return 0 }
    foreach name $names {
        if {![string match $prefix* $name]} { return 0 }
    }
    return 1
}

proc get_name {iterm} {
    return "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
}

# ------------------------------------------------------------------
# Operand loads (review P4)
# ------------------------------------------------------------------

# Each load of a difference register bit that feeds the de-rotator alone
# takes the held operand, through a gate placed beside the register. A
# buffer or inverter that feeds both the output register and the
# de-rotator gets a twin on the held operand for its de-rotator loads, and
# so on down a chain of them. Every de-rotator path is held, as the RTL
# holds every operand bit: a path left on the register lets the first
# stage take the register's value during a core reset, where the RTL takes
# zero, and the routed netlist would no longer be equivalent to the RTL.
# The repair below recovers the slack.
# A buffer or inverter may also carry a scan hop, whose scan input is no
# function load: it stays on the register, and only its de-rotator loads
# move to a twin.
proc reaches_scan {iterm} {
    set inst [$iterm getInst]
    if {[is_register $inst] || ![is_buffer $inst]} { return 0 }
    foreach load [[net_at $inst Y] getITerms] {
        if {![$load isInputSignal]} continue
        if {[[$load getMTerm] getName] eq "SI" || [reaches_scan $load]} { return 1 }
    }
    return 0
}

proc derot_only {iterm} {
    return [expr {[only_in [reached_registers $iterm] u_derot.] && ![reaches_scan $iterm]}]
}

proc reaches_derot {iterm} {
    foreach name [reached_registers $iterm] {
        if {[string match u_derot.* $name]} { return 1 }
    }
    return 0
}

proc is_buffer {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match INV* $master] || [string match BUF* $master]}]
}

# Twin plan of a buffer or inverter whose loads reach the de-rotator and
# other registers: {cell, loads to move, plans of the loads that are mixed
# in turn}
proc twin_plan {inst} {
    set derot_loads {}
    set children {}
    foreach load [function_loads [net_at $inst Y]] {
        if {[derot_only $load]} {
            lappend derot_loads $load
        } elseif {[reaches_derot $load]} {
            if {![is_buffer [$load getInst]]} {
                error "recovery: [plain_name [$load getInst]] feeds the de-rotator and other registers"
            }
            lappend children [twin_plan [$load getInst]]
        }
    }
    return [list $inst $derot_loads $children]
}

set operand_plan {}
for {set bit 0} {$bit < 32} {incr bit} {
    set holds {}
    set twins_of_bit {}
    foreach iterm [function_loads [net_at [register "u_rx.res_data\[$bit\]"] QN]] {
        if {[derot_only $iterm]} {
            lappend holds $iterm
        } elseif {[reaches_derot $iterm]} {
            if {![is_buffer [$iterm getInst]]} {
                error "recovery: [plain_name [$iterm getInst]] feeds the de-rotator and other registers"
            }
            lappend twins_of_bit [twin_plan [$iterm getInst]]
        }
    }
    lappend operand_plan [list $bit $holds $twins_of_bit]
}

# ------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------

source $::env(ECO_CELLS)

set taps [dict create]
for {set bit 0} {$bit < 5} {incr bit} {
    dict set taps "state_n\[$bit\]" [net_at [register "u_solver.state\[$bit\]"] QN]
}
for {set bit 0} {$bit < 2} {incr bit} {
    dict set taps "branch_n\[$bit\]"        [net_at [register "u_solver.branch\[$bit\]"] QN]
    dict set taps "sample_branch_n\[$bit\]" [net_at [register "u_rx.sample_branch\[$bit\]"] QN]
}
for {set bit 0} {$bit < 32} {incr bit} {
    dict set taps "res_data_n\[$bit\]" [net_at [register "u_rx.res_data\[$bit\]"] QN]
}
dict set taps res_valid_n [net_at [register u_rx.res_valid] QN]

# The tap register's value reaches its loads through one inverter.
set tap_register [register u_rx.tap_open]
set tap_loads [function_loads [net_at $tap_register QN]]
if {[llength $tap_loads] != 1 || ![string match INV* [[[[lindex $tap_loads 0] getInst] getMaster] getName]]} {
    error "recovery: u_rx.tap_open does not reach its loads through one inverter"
}
set tap_inverter [[lindex $tap_loads 0] getInst]
dict set taps tap_open [net_at $tap_inverter Y]

# Taps on the solver and RX registers leave their nets through a buffer
# beside the register, so that the wire to the ECO logic loads no release
# path: the solver's state drives its own next-state logic at 5 ps of
# slack, and the sample branch selects the estimate on the RX path.
set tap_buffer BUFx2_ASAP7_75t_L
set new_insts {}
foreach port [dict keys $taps] {
    if {![regexp {^(state_n|branch_n|sample_branch_n)\[} $port]} continue
    set net [dict get $taps $port]
    set register_inst [[net_driver $net] getInst]
    set name "recovery_tap_[string map {[ _ ] {}} $port]"
    set buffer [odb::dbInst_create $block [$db findMaster $tap_buffer] $name]
    set out [odb::dbNet_create $block "${name}_net"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    $buffer setLocation {*}[$register_inst getLocation]
    $buffer setPlacementStatus PLACED
    lappend new_insts $buffer
    dict set taps $port $out
}

# New nets of the ECO's outputs
foreach {direction port} $eco_ports {
    if {$direction eq "output"} { dict set taps $port [odb::dbNet_create $block "recovery_[string map {[ _ ] {}} $port]"] }
    if {![dict exists $taps $port]} { error "recovery: port $port of the ECO logic has no net in the block" }
}

# ------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------

foreach cell $eco_cells {
    lassign $cell name master pins
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    if {$inst eq "NULL"} { error "recovery: cannot create $name" }
    foreach {pin net_name} $pins {
        if {[dict exists $taps $net_name]} {
            set net [dict get $taps $net_name]
        } else {
            set net [$block findNet $net_name]
            if {$net eq "NULL"} { set net [odb::dbNet_create $block $net_name] }
        }
        [$inst findITerm $pin] connect $net
    }
    lappend new_insts $inst
}
puts "recovery: [llength $new_insts] cells of the ECO logic"
set edited {}

# ------------------------------------------------------------------
# Tap enable and branch compare (review P1)
# ------------------------------------------------------------------

# The gate ahead of the tap register's D pin takes the capture decode in
# place of the solver's busy flag. Synthesis shares that gate with the
# busy flag's own hold term, so a shared gate gets a twin beside it that
# drives the tap register alone.
set busy_net [net_at [register u_solver.solver_busy] QN]
set tap_d_net [net_at $tap_register D]
set tap_driver [[net_driver $tap_d_net] getInst]
if {[llength [function_loads $tap_d_net]] > 1} {
    set twin [odb::dbInst_create $block [$tap_driver getMaster] recovery_tap_enable]
    foreach iterm [$tap_driver getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        [$twin findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
    set twin_net [odb::dbNet_create $block recovery_tap_enable_net]
    [$twin findITerm Y] connect $twin_net
    [$tap_register findITerm D] disconnect
    [$tap_register findITerm D] connect $twin_net
    $twin setLocation {*}[$tap_driver getLocation]
    $twin setPlacementStatus PLACED
    lappend new_insts $twin
    lappend edited $tap_d_net
    set tap_driver $twin
}
set swapped 0
foreach iterm [$tap_driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq $busy_net} {
        $iterm disconnect
        $iterm connect [dict get $taps capture_n]
        incr swapped
    }
}
if {$swapped != 1} { error "recovery: the D logic of u_rx.tap_open takes the busy flag on $swapped pins" }
lappend edited $busy_net

# Every load of the open tap takes it qualified by the sample's branch.
set tap_net [dict get $taps tap_open]
foreach iterm [function_loads $tap_net] {
    if {[lsearch -exact $new_insts [$iterm getInst]] >= 0} continue
    $iterm disconnect
    $iterm connect [dict get $taps tap_hit]
}
lappend edited $tap_net

# ------------------------------------------------------------------
# Operand hold (review P4)
# ------------------------------------------------------------------

set held 0
set twins 0
set operand_nets {}

# A twin on the given net in place of a buffer or inverter, for its
# de-rotator loads
proc make_twin {plan source} {
    lassign $plan inst derot_loads children
    set name "recovery_twin_$::twins"
    incr ::twins
    set twin [odb::dbInst_create $::block [$inst getMaster] $name]
    set twin_net [odb::dbNet_create $::block "${name}_net"]
    [$twin findITerm A] connect $source
    [$twin findITerm Y] connect $twin_net
    lappend ::operand_nets [$twin_net getName]
    $twin setLocation {*}[$inst getLocation]
    $twin setPlacementStatus PLACED
    foreach load $derot_loads {
        $load disconnect
        $load connect $twin_net
        incr ::held
    }
    foreach child $children {
        make_twin $child $twin_net
    }
    lappend ::new_insts $twin
    lappend ::edited [net_at $inst Y]
}

foreach entry $operand_plan {
    lassign $entry bit holds twins_of_bit
    set operand [dict get $taps "operand_n\[$bit\]"]
    lappend operand_nets [$operand getName]
    foreach iterm $holds {
        $iterm disconnect
        $iterm connect $operand
        incr held
    }
    foreach plan $twins_of_bit {
        make_twin $plan $operand
    }
    lappend edited [dict get $taps "res_data_n\[$bit\]"]
}

# A bit with no held load needs no gate.
set unused 0
foreach inst $new_insts {
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    if {[llength [function_loads [$output getNet]]] == 0} {
        set net [$output getNet]
        set new_insts [lsearch -all -inline -not -exact $new_insts $inst]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr unused
    }
}
puts "recovery: $held operand loads held, $twins twins, $unused gates unused"

# ------------------------------------------------------------------
# Places
# ------------------------------------------------------------------

# A gate on a difference register bit goes beside the register. Each other
# new cell starts at the mean of the placed pins that it shares nets with;
# legalization follows and moves only the new cells.
set placed [dict create]
foreach inst $start_insts {
    if {[[$inst getMaster] getType] eq "CORE"} { dict set placed $inst [centre $inst] }
}
foreach inst $new_insts {
    if {[$inst getPlacementStatus] eq "PLACED"} { dict set placed $inst [centre $inst] }
}
set operand_sources [dict create]
for {set bit 0} {$bit < 32} {incr bit} { dict set operand_sources [dict get $taps "res_data_n\[$bit\]"] 1 }
foreach inst $new_insts {
    if {[dict exists $placed $inst]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [dict exists $operand_sources [$iterm getNet]]} {
            $inst setLocation {*}[[[net_driver [$iterm getNet]] getInst] getLocation]
            $inst setPlacementStatus PLACED
            dict set placed $inst [centre $inst]
            break
        }
    }
}
set waiting {}
foreach inst $new_insts {
    if {![dict exists $placed $inst]} { lappend waiting $inst }
}
for {set round 0} {[llength $waiting] && $round < 10} {incr round} {
    set still {}
    foreach inst $waiting {
        set x 0
        set y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            foreach other [$net getITerms] {
                set peer [$other getInst]
                if {$peer eq $inst || ![dict exists $placed $peer]} continue
                lassign [dict get $placed $peer] px py
                incr x $px
                incr y $py
                incr count
            }
        }
        if {$count == 0} {
            lappend still $inst
            continue
        }
        $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
        $inst setPlacementStatus PLACED
        dict set placed $inst [centre $inst]
    }
    set waiting $still
}
if {[llength $waiting]} { error "recovery: [llength $waiting] new cells share no net with a placed cell" }

# ------------------------------------------------------------------
# Counter clocks (review P2)
# ------------------------------------------------------------------

# The clock report of releases 1.0 and 1.1 shows release 1.1's new
# registers 36 ps before and 26 ps after release 1.0's earliest and latest
# register, and release registers up to 14 ps late where the new gates and
# clear strobes load the tree net four levels up and the register file's
# leaf with some 30 um of wire each. Each new branch now leaves the tree
# through a buffer placed beside a pin of its release net, so that the
# release net carries one short stub, and its delay is set by where it
# leaves the tree.
set clock_buffer  BUFx12f_ASAP7_75t_L
set delay_buffer  BUFx2_ASAP7_75t_L
set leaf_buffer   BUFx4_ASAP7_75t_L
set clock_cells {}

proc tree_net_above {net levels} {
    for {set level 0} {$level < $levels} {incr level} {
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            error "recovery: [$net getName] has no tree buffer $levels levels up"
        }
        set net [net_at [$driver getInst] A]
    }
    return $net
}

# A buffer on tree net, beside cell near, driving the given pins
proc branch_buffer {name master net near pins} {
    set buffer [odb::dbInst_create $::block [$::db findMaster $master] $name]
    set out [odb::dbNet_create $::block "${name}_net"]
    $out setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    foreach iterm $pins {
        $iterm disconnect
        $iterm connect $out
    }
    $buffer setLocation {*}[$near getLocation]
    $buffer setPlacementStatus PLACED
    lappend ::new_insts $buffer
    lappend ::clock_cells $buffer
    lappend ::edited $net
    puts "recovery: $name on [$net getName] beside [plain_name $near]"
    return $buffer
}

# Counters: 64 flops behind their gate and four leaf buffers, some 120 ps
# from the gate's clock pin to the flops at the slow corner. Their gate
# takes the clock from the tree net four levels above the register file's
# leaf, and drives only a buffer beside it, which drives the leaf buffers.
set count_gate [start_cell u_cfg.u_registers.u_sat_counters.u_count_gate.u_icg]
set file_leaf  [net_at [register u_cfg.u_registers.bus_valid] CLK]
set count_net  [tree_net_above $file_leaf 4]
branch_buffer recovery_count_clock $clock_buffer $count_net [[net_driver $count_net] getInst] \
    [list [$count_gate findITerm CLK]]
set count_leaves [function_loads [net_at $count_gate GCLK]]
branch_buffer recovery_count_boost $clock_buffer [net_at $count_gate GCLK] $count_gate $count_leaves

# Flag stage: four flops on its gate, which takes the clock through a delay
# buffer from the nearest release net that feeds one release clock gate.
set event_gate [start_cell u_cfg.u_registers.u_sat_counters.u_event_gate.u_icg]
set best ""
set best_distance inf
foreach net $start_nets {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set loads [function_loads $net]
    if {[llength $loads] != 1 || ![string match ICG* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
    set reach [distance [centre [[lindex $loads 0] getInst]] [centre $event_gate]]
    if {$reach < $best_distance} {
        set best $net
        set best_distance $reach
    }
}
branch_buffer recovery_event_clock $delay_buffer $best $event_gate [list [$event_gate findITerm CLK]]

# Clear strobes: four flops on the register file's leaf, 30 um from its
# buffer. They get a leaf buffer of their own on the input net of the
# nearest free leaf buffer, beside it.
set clears {}
for {set bit 0} {$bit < 4} {incr bit} { lappend clears [register "u_cfg.u_registers.sat_clear\[$bit\]"] }
set best ""
set best_distance inf
foreach net $start_nets {
    if {[$net getSigType] ne "CLOCK" || ![string match clknet_leaf_*_clk_core [$net getName]]} continue
    set driver [[net_driver $net] getInst]
    set reach [distance [centre $driver] [centre [lindex $clears 0]]]
    if {$reach < $best_distance} {
        set best $driver
        set best_distance $reach
    }
}
branch_buffer recovery_clear_leaf $leaf_buffer [net_at $best A] $best [lmap flop $clears { $flop findITerm CLK }]
lappend edited $file_leaf

# ------------------------------------------------------------------
# Legal places
# ------------------------------------------------------------------

detailed_placement
check_placement
dict for {inst place} $start_places {
    if {[$inst getLocation] ne $place} { error "recovery: start cell [plain_name $inst] moved" }
}

# Record of the edit
set touched [dict create]
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] 1 }
    }
}
foreach net $edited { dict set touched [$net getName] 1 }
set out [open $pnr_dir/eco_nets.txt w]
foreach name [lsort [dict keys $touched]] { puts $out $name }
close $out
set out [open $pnr_dir/eco_cells.txt w]
foreach inst $new_insts { puts $out "[plain_name $inst] [[$inst getMaster] getName]" }
close $out
puts "recovery: [llength $new_insts] cells, [dict size $touched] nets touched"

global_connect
write_db $pnr_dir/eco_1_insert.odb
write_def $pnr_dir/eco_1_insert.def

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

set routed [route_edits [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $reports/eco_2_route_drc.rpt]]
puts "recovery: routed $routed"
write_db $pnr_dir/eco_2_route.odb

# ------------------------------------------------------------------
# Repair (review P3)
# ------------------------------------------------------------------

# The scope: the new and touched nets, and the nets at the data, scan and
# output pins of every flop whose clock moved, with the logic between
# them and the registers one level out. The flow's constraints leave the
# scan enable free, so the scan hops are timed with the functional paths.
proc clock_sinks {net} {
    set sinks {}
    foreach iterm [function_loads $net] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            lappend sinks {*}[clock_sinks [net_at $inst Y]]
        } else {
            lappend sinks $inst
        }
    }
    return $sinks
}
set moved_flops [concat $clears [clock_sinks [net_at $count_gate GCLK]] [clock_sinks [net_at $event_gate GCLK]]]
foreach inst $moved_flops {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        dict set touched [$net getName] 1
    }
}

set pins {}
foreach inst $moved_flops {
    foreach name {D SI} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} { lappend pins [get_pins [get_name $iterm]] }
    }
}
set scope_cells [dict create]
foreach cell [concat [get_fanin -to $pins -only_cells] [get_fanout -from [get_pins -of_objects [lmap inst $moved_flops { get_cells [plain_name $inst] }] -filter "direction==output"] -only_cells]] {
    dict set scope_cells [get_full_name $cell] 1
}
foreach name [dict keys $scope_cells] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [is_register $inst]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set touched [$net getName] 1 }
    }
}

# The held operands' paths run from the difference register through the
# new gates into the de-rotator's first stage, whose logic joins the scope.
set operand_pins {}
foreach name $operand_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    foreach iterm [function_loads $net] { lappend operand_pins [get_pins [get_name $iterm]] }
}
set operand_cells [get_fanout -from $operand_pins -only_cells]
set operand_ends {}
foreach cell $operand_cells {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst eq "NULL"} continue
    if {[is_register $inst]} {
        set iterm [$inst findITerm D]
        if {$iterm ne "NULL"} { lappend operand_ends [get_pins [get_name $iterm]] }
        continue
    }
    dict set scope_cells [get_full_name $cell] 1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set touched [$net getName] 1 }
    }
}
lappend pins {*}$operand_ends

set eco_setup_margin 10

# Start cells keep their footprint, so those in the scope may only change
# flavour. Logic on a failing path in the scope goes to the fastest
# flavour, whose cells have the same size and pins.
set swap_rounds 4
set swapped_cells [dict create]
for {set round 0} {$round < $swap_rounds} {incr round} {
    set found 0
    foreach path [find_timing_paths -to $pins -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                      -slack_max $eco_setup_margin -scenes slow] {
        foreach point [get_property $path points] {
            set cell [get_full_name [get_cells -of_objects [get_property $point pin]]]
            if {![dict exists $scope_cells $cell]} continue
            set inst [$block findInst $cell]
            if {$inst eq "NULL" || [is_register $inst] || [dict exists $swapped_cells $cell]} continue
            set master [[$inst getMaster] getName]
            if {![regsub {_ASAP7_75t_[LR]$} $master _ASAP7_75t_SL fast]} continue
            $inst swapMaster [$db findMaster $fast]
            dict set swapped_cells $cell 1
            incr found
        }
    }
    if {$found == 0} break
    extract_routed
}
puts "recovery: [dict size $swapped_cells] start cells in the repair scope moved to the fastest flavour"

set keep_nets 0
foreach net $start_nets {
    if {![dict exists $touched [$net getName]] || [$net getSigType] eq "CLOCK"} {
        $net setDoNotTouch 1
        incr keep_nets
    }
}
foreach inst $start_insts { $inst setDoNotTouch 1 }

# Clock nets keep their wires, the gated ones of release 1.1 too.
foreach net [$block getNets] {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] in {CLK GCLK}} {
            $net setDoNotTouch 1
            break
        }
    }
}
puts "recovery: [llength $start_insts] start cells and $keep_nets start nets held, [dict size $touched] nets in the scope"

repair_edits $eco_setup_margin $routed_hold_margin $bottom_layer $top_layer

foreach net [$block getNets] { if {[$net isDoNotTouch]} { $net setDoNotTouch 0 } }
foreach inst $start_insts { $inst setDoNotTouch 0 }
dict for {inst status} $start_status {
    if {$status eq "PLACED"} { $inst setPlacementStatus PLACED }
}
dict for {inst place} $start_places {
    if {[$inst getLocation] ne $place} { error "recovery: start cell [plain_name $inst] moved in repair" }
}

set left [mend_routing]
if {$left > 0} { error "recovery: $left router markers left after mending" }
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

set start_set [dict create]
foreach inst $start_insts { dict set start_set $inst 1 }
set out [open $pnr_dir/eco_added.txt w]
set added 0
set added_area 0
foreach inst [$block getInsts] {
    if {[dict exists $start_set $inst]} continue
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]]} continue
    puts $out "[plain_name $inst] [$master getName]"
    incr added
    incr added_area [expr {[$master getWidth] * [$master getHeight]}]
}
close $out
puts [format "recovery: %d cells added, %.1f um2" $added [expr {double($added_area) / $micron / $micron}]]
write_stage
