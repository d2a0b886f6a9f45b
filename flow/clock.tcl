# ------------------------------------------------------------------
# clock.tcl    Clock tree latency between the two domains
# ------------------------------------------------------------------

# Mean clock arrival of a clock's registers at one corner, as the port
# budgets count it
proc mean_latency {clock corner} {
    set sinks [::clock_arrival::sinks $clock]
    return [::clock_arrival::mean [dict get $sinks $corner]]
}

# Scan shift clocks both domains in phase, so a tree that comes early against
# the other would need hold buffers on every crossing. Buffers at its root
# delay it until its mean arrival meets the other's.
proc balance_clock_root {port reference master corner {most 24}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set net [port_net $port]
    set pin [lindex [[lindex [$net getBTerms] 0] getBPins] 0]
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {[$box yMax] + round(2 * $dbu)}]
    set added {}
    while {[llength $added] < $most} {
        estimate_parasitics -placement
        set gap [expr {[mean_latency $reference $corner] - [mean_latency $port $corner]}]
        if {$gap < 10} break
        set index [llength $added]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${port}_delay_$index]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set tail [odb::dbNet_create $block ${port}_delayed_$index]
        $tail setSigType CLOCK
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $tail
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $tail
        lappend added $buffer
    }

    # Later repairs keep the chain as built
    foreach buffer $added { $buffer setDoNotTouch 1 }
    puts [format "clock: %s delayed by %d buffers, %.1f ps short of %s at %s" \
        $port [llength $added] $gap $reference $corner]
}

# ------------------------------------------------------------------
# Spare registers
# ------------------------------------------------------------------

# Spare flops and clock gates hang on the core clock from placement on, so
# that every register clock pin is clocked. The tree builder would take
# them as sinks of the main tree at places where it has few others, and
# balance that tree worse, so they leave it for the main tree's build and
# get a tree of their own from the clock root after it.
proc detach_spare_clocks {prefix} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ${prefix}* [$inst getName]]} continue
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        $iterm disconnect
        lappend pins $iterm
    }
    puts "clock: [llength $pins] spare clock pins set apart for the main tree's build"
    return $pins
}

# Mean late arrival of a list of register clock pins at the corner
proc pins_mean_arrival {pins corner} {
    set sum 0.0
    set count 0
    foreach iterm $pins {
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF"} continue
        set sum [expr {$sum + $arrival}]
        incr count
    }
    if {!$count} { error "clock: no arrival at the spare clock pins" }
    return [expr {$sum / $count}]
}

# Mean late arrival of a clock's register clock pins, SRAMs and the pins
# named by prefix left out, by the same reading as the spares' own
proc working_mean_arrival {clock prefix} {
    set sum 0.0
    set count 0
    foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock"] {
        set iterm [sta::sta_to_db_pin $pin]
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || [string match ${prefix}* [$inst getName]]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF"} continue
        set sum [expr {$sum + $arrival}]
        incr count
    }
    return [expr {$sum / $count}]
}

# The spares' own tree from the core clock port, with buffers at its root
# until its mean arrival meets the main tree's. Its cells and nets are named
# clock_spares*, apart from the spares' own prefix.
proc build_spare_tree {pins prefix buffers root_buffer delay_buffer corner {most 24}} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set port [port_net clk_core]
    set pin [lindex [[lindex [$port getBTerms] 0] getBPins] 0]
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {[$box yMax] + round(3 * $dbu)}]
    set head [odb::dbInst_create $block [$db findMaster $delay_buffer] clock_spares_head]
    $head setLocation $x $y
    $head setPlacementStatus PLACED
    set net [odb::dbNet_create $block clock_spares]
    $net setSigType CLOCK
    [$head findITerm A] connect $port
    [$head findITerm Y] connect $net
    foreach iterm $pins { $iterm connect $net }
    clock_tree_synthesis -clk_nets clock_spares -buf_list $buffers -root_buf $root_buffer
    set clock_tree_built 1
    read_constraints

    # Delay at the head until the spares come no earlier than the rest
    set added 0
    set feed $port
    while {$added < $most} {
        estimate_parasitics -placement
        set gap [expr {[working_mean_arrival clk_core $prefix] - [pins_mean_arrival $pins $corner]}]
        if {$gap < 5} break
        set buffer [odb::dbInst_create $block [$db findMaster $delay_buffer] clock_spares_delay_$added]
        $buffer setLocation $x [expr {$y + round(($added + 1) * 0.3 * $dbu)}]
        $buffer setPlacementStatus PLACED
        set tail [odb::dbNet_create $block clock_spares_delayed_$added]
        $tail setSigType CLOCK
        [$head findITerm A] disconnect
        [$head findITerm A] connect $tail
        [$buffer findITerm A] connect $port
        [$buffer findITerm Y] connect $tail
        $buffer setDoNotTouch 1
        incr added
    }
    $head setDoNotTouch 1
    puts [format "clock: %d spare clock pins on a tree of their own, %d delay buffers at its head, %.1f ps short of the core's mean at %s" \
        [llength $pins] $added $gap $corner]
}
