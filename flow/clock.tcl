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
