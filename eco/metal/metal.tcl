# ------------------------------------------------------------------
# metal.tcl    Metal-only ECO on release 2.0's spare cells
# ------------------------------------------------------------------

source flow/settings.tcl
source flow/regions.tcl
source flow/reports.tcl
source flow/scan.tcl
source flow/keepouts.tcl
read_stage_input
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer

set block  [ord::get_db_block]
set prefix $::env(SPARE_PREFIX)

# ------------------------------------------------------------------
# Queries
# ------------------------------------------------------------------

proc find_inst {pattern} {
    set found [lsearch -all -inline -glob [lmap inst [[ord::get_db_block] getInsts] { $inst getName }] $pattern]
    if {[llength $found] != 1} {
        error "metal ECO: [llength $found] instances match $pattern"
    }
    return [[ord::get_db_block] findInst [lindex $found 0]]
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# The island whose flop stands nearest to an instance
proc nearest_island {inst} {
    global prefix
    set best ""
    foreach spare [[ord::get_db_block] getInsts] {
        if {![regexp "^(${prefix}i\\d+)_flop\$" [$spare getName] - island]} continue
        set d [distance [center $spare] [center $inst]]
        if {$best eq "" || $d < [lindex $best 1]} { set best [list $island $d] }
    }
    if {$best eq ""} { error "metal ECO: no spare islands named ${prefix}iNN" }
    puts [format "metal ECO: island %s is %.1f um from %s" [lindex $best 0] [lindex $best 1] [plain_name $inst]]
    return [lindex $best 0]
}

# A spare of an island, still unused: every output open
proc spare_cell {island kind} {
    set inst [[ord::get_db_block] findInst ${island}_$kind]
    if {$inst eq "NULL"} { error "metal ECO: no spare ${island}_$kind" }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            error "metal ECO: spare ${island}_$kind drives [[$iterm getNet] getName]"
        }
    }
    return $inst
}

# Nets of the core reset with their polarity, through its buffers and
# inverters
proc reset_nets {} {
    set queue [list [list [pin_net [find_inst u_rst_core.u_reset] Y] 1]]
    set nets {}
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net polarity
        lappend nets [list $net $polarity]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                lappend queue [list [pin_net $inst Y] $polarity]
            } elseif {[string match INV* $master]} {
                lappend queue [list [pin_net $inst Y] [expr {!$polarity}]]
            }
        }
    }
    return $nets
}

# Input port that drives a net through buffers, if any
proc source_port {net} {
    for {set depth 0} {$depth < 8} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { return "" }
        set net [pin_net [$driver getInst] A]
    }
    return ""
}

# Of several nets, the one with a pin nearest to an instance
proc nearest_net {nets inst} {
    set best ""
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set d [distance [center [$iterm getInst]] [center $inst]]
            if {$best eq "" || $d < [lindex $best 1]} { set best [list $net $d] }
        }
    }
    return [lindex $best 0]
}

# ------------------------------------------------------------------
# Cells and nets of the change
# ------------------------------------------------------------------

set strobe_flop [find_inst {u_cfg.u_registers.strobe_seen$*}]
set gate        [find_inst u_bulk.u_gate_input.u_icg]
set valid_flop  [find_inst {u_bulk.valid_1$*}]

# The flops give QN alone, so strobe_seen is at hand inverted.
set strobe_seen_n [pin_net $strobe_flop QN]
set enable        [pin_net $gate ENA]

# The slot term on valid_1's D pin comes through a hold buffer from a gate
# that ANDs the branch enable of the slot, tx_valid and the inverted reset.
# The gate's clock pin stands early in the tree and the TX ports arrive
# late, so the new enable takes the branch enable and tx_valid ahead of that
# gate, and the reset from the strobe term's side.
set slot [pin_net $valid_flop D]
set driver [[net_driver $slot] getInst]
if {[string match hold* [$driver getName]] && [string match BUF* [[$driver getMaster] getName]]} {
    set slot [pin_net $driver A]
}
set slot_gate [[net_driver $slot] getInst]
set reset_tree [reset_nets]
set branch_enable ""
set tx_valid ""
foreach iterm [$slot_gate getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {[source_port $net] eq "tx_valid"} {
        set tx_valid $net
    } elseif {$net ni [lmap item $reset_tree { lindex $item 0 }]} {
        lappend branch_enable $net
    }
}
if {$tx_valid eq "" || [llength $branch_enable] != 1} {
    error "metal ECO: [$slot_gate getName] does not take tx_valid, the reset and one branch enable"
}

set strobe_island [nearest_island $strobe_flop]
set gate_island   [nearest_island $gate]
if {$strobe_island eq $gate_island} { error "metal ECO: one island serves both ends" }

set inverter   [spare_cell $strobe_island inv0]
set delay      [spare_cell $strobe_island flop]
set term       [spare_cell $strobe_island nand0]
set scan_pad   [spare_cell $strobe_island buf0]
set term_drive [spare_cell $strobe_island buf1]
set or_reset   [spare_cell $gate_island or0]
set and_valid  [spare_cell $gate_island and0]
set enable_n   [spare_cell $gate_island aoi0]
set enable_inv [spare_cell $gate_island inv0]

set true_reset {}
foreach item $reset_tree {
    if {[lindex $item 1]} { lappend true_reset [lindex $item 0] }
}
set reset [nearest_net $true_reset $or_reset]

# ------------------------------------------------------------------
# Scan link
# ------------------------------------------------------------------

# The flop joins the chain link that its detour lengthens least: a flop
# whose SI is driven straight from another flop's QN
set link ""
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || [string match ${prefix}* [$inst getName]]} continue
    set si [pin_net $inst SI]
    if {$si eq "NULL"} continue
    set from [net_driver $si]
    if {$from eq "NULL" || [[$from getMTerm] getName] ne "QN"} continue
    set previous [$from getInst]
    if {[is_sync_first_stage $previous]} continue
    set detour [expr {[distance [center $previous] [center $delay]] + [distance [center $delay] [center $inst]] \
                      - [distance [center $previous] [center $inst]]}]
    if {$link eq "" || $detour < [lindex $link 2]} { set link [list $previous $inst $detour] }
}
if {$link eq ""} { error "metal ECO: no chain link found" }
lassign $link chain_previous chain_next detour
set chain_in [pin_net $chain_next SI]
set scan_enable [pin_net $chain_next SE]
puts [format "metal ECO: %s joins the chain between %s and %s, %.1f um longer" \
    [$delay getName] [plain_name $chain_previous] [plain_name $chain_next] $detour]

# ------------------------------------------------------------------
# Edit
# ------------------------------------------------------------------

# Tie nets of the two islands, which lose the used inputs
set cells [list $inverter $delay $term $term_drive $scan_pad $or_reset $and_valid $enable_n $enable_inv]
set ties {}
foreach inst $cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [string match ${prefix}i*_low* [$net getName]] && $net ni $ties} { lappend ties $net }
    }
}

# Release 2.0 keeps spares and tie nets dont_touch, which refuses any new
# connection, so it is cleared on exactly the edited cells and nets.
set untouched {}
foreach object [concat $cells $ties] {
    if {[$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend untouched $object
    }
}
puts "metal ECO: dont_touch cleared on [join [lmap object $untouched { $object getName }] {, }]"

global_route -start_incremental

# Every connection that the edit makes, by cell and pin, for the list of
# used spares that the scan checks hold the layout to
set planned [dict create]

proc rewire {inst pin net} {
    global planned
    dict set planned [$inst getName] $pin [string map {\\ ""} [$net getName]]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "metal ECO: no pin $pin on [$inst getName]" }
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
}

set strobe_seen           [odb::dbNet_create $block metal_strobe_seen]
set strobe_seen_delayed_n [odb::dbNet_create $block metal_strobe_seen_delayed_n]
set scan_link             [odb::dbNet_create $block metal_scan_link]
set strobe_term_local     [odb::dbNet_create $block metal_strobe_term_local]
set strobe_term           [odb::dbNet_create $block metal_strobe_term]
set strobe_or_reset       [odb::dbNet_create $block metal_strobe_or_reset]
set valid_open            [odb::dbNet_create $block metal_valid_open]
set input_enable_n        [odb::dbNet_create $block metal_input_enable_n]
set input_enable          [odb::dbNet_create $block metal_input_enable]

# Strobe term beside strobe_seen
rewire $inverter A  $strobe_seen_n
rewire $inverter Y  $strobe_seen
rewire $delay    D  $strobe_seen
rewire $delay    QN $strobe_seen_delayed_n
rewire $term     A  $strobe_seen_n
rewire $term     B  $strobe_seen_delayed_n
rewire $term     Y  $strobe_term_local

# The NAND2 alone left a slew of 324 ps at SS at the far end of the 100 um
# wire to the gate's island, over the 320 ps limit, so a spare buffer
# drives it.
rewire $term_drive A $strobe_term_local
rewire $term_drive Y $strobe_term

# Scan link. The spare flop's clock comes about 25 ps ahead of the next
# flop's at FF, so a spare buffer pads the hold of the link.
rewire $delay      SI $chain_in
rewire $delay      SE $scan_enable
rewire $scan_pad   A  $strobe_seen_delayed_n
rewire $scan_pad   Y  $scan_link
rewire $chain_next SI $scan_link

# New enable beside the gate: not (enable and tx_valid and branch enable,
# or enable and (strobe term or reset)), inverted
rewire $or_reset   A   $strobe_term
rewire $or_reset   B   $reset
rewire $or_reset   Y   $strobe_or_reset
rewire $and_valid  A   $enable
rewire $and_valid  B   $tx_valid
rewire $and_valid  Y   $valid_open
rewire $enable_n   A1  $valid_open
rewire $enable_n   A2  [lindex $branch_enable 0]
rewire $enable_n   B1  $enable
rewire $enable_n   B2  $strobe_or_reset
rewire $enable_n   Y   $input_enable_n
rewire $enable_inv A   $input_enable_n
rewire $enable_inv Y   $input_enable
rewire $gate       ENA $input_enable

foreach object $untouched { $object setDoNotTouch 1 }

# ------------------------------------------------------------------
# Global route of the touched nets
# ------------------------------------------------------------------

set touched [concat [list $strobe_seen $strobe_seen_delayed_n $scan_link $strobe_term_local $strobe_term $strobe_or_reset $valid_open \
                          $input_enable_n $input_enable $strobe_seen_n $chain_in $scan_enable $reset $tx_valid \
                          [lindex $branch_enable 0] $enable] $ties]
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set keepouts [create_keepouts $::env(EDGE_KEEPOUTS)]
global_route -end_incremental

set out [open $pnr_dir/touched_nets.txt w]
puts $out "# net pins, rerouted by the metal ECO"
foreach net $touched { puts $out "[$net getName] [expr {[$net getITermCount] + [$net getBTermCount]}]" }
close $out

# ------------------------------------------------------------------
# Timing of the new paths at global route
# ------------------------------------------------------------------

estimate_parasitics -global_routing
set paths $reports/eco_1_groute_paths.rpt
# The enable's setup at SS is out of reach of any spare (block
# specification, section 12.4), so it is reported and stands in the open
# items; every other new path must hold here before detailed routing.
set new_paths [list \
    setup slow "-to [$gate getName]/ENA"       open \
    hold  fast "-to [$gate getName]/ENA"       gated \
    setup slow "-to [$delay getName]/D"        gated \
    hold  fast "-to [$delay getName]/D"        gated \
    setup slow "-to [$delay getName]/SI"       gated \
    hold  fast "-to [$delay getName]/SI"       gated \
    setup slow "-to [$chain_next getName]/SI"  gated \
    hold  fast "-to [$chain_next getName]/SI"  gated]
set summary {}
close [open $paths w]
foreach {check scene endpoint rule} $new_paths {
    set delay_kind [expr {$check eq "setup" ? "max" : "min"}]
    set path [lindex [find_timing_paths -path_delay $delay_kind -scenes $scene {*}$endpoint] 0]
    if {$path eq ""} { error "metal ECO: no $check path $endpoint" }
    set slack [expr {[$path slack] * 1e12}]
    lappend summary [format "%-5s %-4s %-60s %8.1f ps" $check $scene [lindex $endpoint 1] $slack]
    report_checks -path_delay $delay_kind -scenes $scene {*}$endpoint -fields {slew cap fanout} >> $paths
    if {$slack < 0 && $rule eq "gated"} { lappend failing [lindex $summary end] }
}
set out [open $reports/eco_1_groute_summary.rpt w]
puts $out [join $summary \n]
close $out
puts [join $summary \n]
write_db $pnr_dir/eco_1_groute.odb
write_def $pnr_dir/eco_1_groute.def
if {[info exists failing]} {
    error "metal ECO: new paths fail at global route: [join $failing {; }]"
}
if {[info exists ::env(METAL_GROUTE_ONLY)]} { exit }

# ------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------

detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $reports/eco_2_route_drc.rpt -verbose 1
remove_keepouts $keepouts

# ------------------------------------------------------------------
# Used spares and scan chains
# ------------------------------------------------------------------

proc json_string {text} {
    return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc json_object {pairs} {
    return "{[join [lmap {key value} $pairs { string cat [json_string $key] ": " $value }] {, }]}"
}

# The planned net of every signal pin; the flop's clock pin keeps its net
proc pin_list {inst} {
    global planned
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin [[$iterm getMTerm] getName]
        if {[dict exists $planned [$inst getName] $pin]} {
            set net [dict get $planned [$inst getName] $pin]
        } elseif {$pin eq "CLK"} {
            set net [string map {\\ ""} [[$iterm getNet] getName]]
        } else {
            error "metal ECO: [$inst getName] $pin has no planned connection"
        }
        lappend pins $pin [json_string $net]
    }
    return [json_object $pins]
}

# Chain file of release 2.0, with the flop in place of the link's second
# flop, which moves one on
set in [open $pnr_dir/scan_chains_start.txt]
set lines [split [string trimright [read $in]] \n]
close $in
set name_next [plain_name $chain_next]
set chain ""
foreach line $lines {
    if {[regexp {^(\d+) (\d+) (\S+) } $line - index place name] && $name eq $name_next} {
        set chain $index
        set position $place
    }
}
if {$chain eq ""} { error "metal ECO: $name_next is in no chain of scan_chains_start.txt" }
set out [open $pnr_dir/scan_chains.txt w]
foreach line $lines {
    if {![regexp {^(\d+) (\d+) (.*)$} $line - index place rest]} {
        puts $out $line
        continue
    }
    if {$index == $chain && $place == $position} {
        puts $out "$chain $position [$delay getName] flop clk_core"
    }
    if {$index == $chain && $place >= $position} {
        set place [expr {$place + 1}]
    }
    puts $out "$index $place $rest"
}
close $out

set uses [dict create \
    $inverter   "strobe_seen for the delay flop" \
    $delay      "strobe_seen one cycle later" \
    $term       "strobe term, strobe_seen or its delayed copy" \
    $term_drive "driver of the strobe term's wire to the gate's island" \
    $scan_pad   "hold pad of the scan link" \
    $or_reset   "strobe term or reset" \
    $and_valid  "present enable and tx_valid" \
    $enable_n   "new enable of u_bulk.u_gate_input, inverted" \
    $enable_inv "new enable of u_bulk.u_gate_input"]
set entries {}
foreach inst $cells {
    set fields [list instance [json_string [$inst getName]] master [json_string [[$inst getMaster] getName]] \
                    use [json_string [dict get $uses $inst]] pins [pin_list $inst]]
    if {$inst eq $delay} { lappend fields chain $chain position $position }
    lappend entries "    [json_object $fields]"
}
set out [open $pnr_dir/used_spares.json w]
puts $out "{\"prefix\": [json_string $prefix], \"spares\": \[\n[join $entries ",\n"]\n\]}"
close $out

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

extract_routed
report_corner_slack $reports/eco_2_route_slack.rpt
set paths $reports/eco_2_route_paths.rpt
close [open $paths w]
set summary {}
foreach {check scene endpoint rule} $new_paths {
    set delay_kind [expr {$check eq "setup" ? "max" : "min"}]
    set path [lindex [find_timing_paths -path_delay $delay_kind -scenes $scene {*}$endpoint] 0]
    lappend summary [format "%-5s %-4s %-60s %8.1f ps" $check $scene [lindex $endpoint 1] [expr {[$path slack] * 1e12}]]
    report_checks -path_delay $delay_kind -scenes $scene {*}$endpoint -fields {slew cap fanout} >> $paths
}
set out [open $reports/eco_2_route_summary.rpt w]
puts $out [join $summary \n]
close $out
puts [join $summary \n]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_2_route_drv.rpt
write_stage
