# ------------------------------------------------------------------
# scan.tcl    Scan flop swap and chain stitching on the database
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Queries
# ------------------------------------------------------------------

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { return "NULL" }
    return [$iterm getNet]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return "NULL"
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { error "scan: no port $name" }
    return [$bterm getNet]
}

# Root clock port of a register, through clock gates, buffers and inverters
proc clock_root {inst} {
    set net [pin_net $inst CLK]
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [net_driver $net]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        set next [expr {[string match ICG* $master] ? "CLK" : "A"}]
        set net [pin_net $cell $next]
    }
    return ""
}

proc is_sync_first_stage {inst} {
    return [string match *.stage_1* [plain_name $inst]]
}

# ------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------

# Replace every flop that has a scan twin in place. The instance keeps its
# name, so registers still pair with the RTL.
proc scan_swap {} {
    global scan_twins
    set block [ord::get_db_block]
    set db [ord::get_db]
    set scan_en [port_net scan_en]
    set swapped 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^(\w+?)_(ASAP7_75t_\w+)$} $master -> base flavour]} continue
        if {![dict exists $scan_twins $base]} continue
        set twin [$db findMaster "[dict get $scan_twins $base]_$flavour"]
        if {$twin eq "NULL"} { error "scan: no scan twin for $master" }

        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} { dict set nets $pin [pin_net $inst $pin] }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
        }
        [$inst findITerm SE] connect $scan_en
        incr swapped
    }

    # Clock gates pass the clock while shifting
    set gates 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set se [$inst findITerm SE]
        if {[$se getNet] ne $scan_en} {
            $se disconnect
            $se connect $scan_en
            incr gates
        }
    }
    puts "scan: $swapped flops swapped, $gates clock gate test enables moved to scan_en"
    return $swapped
}

# ------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------

# Position along a Hilbert curve of 2^order cells a side over the die
proc hilbert_index {x y order} {
    set n [expr {1 << $order}]
    set index 0
    for {set s [expr {$n >> 1}]} {$s > 0} {set s [expr {$s >> 1}]} {
        set rx [expr {($x & $s) > 0}]
        set ry [expr {($y & $s) > 0}]
        incr index [expr {$s * $s * ((3 * $rx) ^ $ry)}]
        if {$ry == 0} {
            if {$rx == 1} {
                set x [expr {$n - 1 - $x}]
                set y [expr {$n - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}

proc scan_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master]} { lappend cells $inst }
    }
    return $cells
}

# Order the scan flops along the curve, fabric clock first, and cut the order
# into balanced chains. A chain that changes clock domain gets a lockup latch.
proc scan_stitch {count chain_file} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set span [expr {max([$die dx], [$die dy])}]
    set order 10
    set scale [expr {((1 << $order) - 1) / double($span)}]

    set ranked {}
    foreach inst [scan_cells] {
        set root [clock_root $inst]
        if {$root eq ""} { error "scan: no clock port reaches [$inst getName]" }
        lassign [$inst getLocation] x y
        set key [hilbert_index [expr {int(($x - [$die xMin]) * $scale)}] [expr {int(($y - [$die yMin]) * $scale)}] $order]
        lappend ranked [list [expr {$root eq "clk_core"}] $key $inst $root]
    }
    set ranked [lsort -integer -index 1 $ranked]
    set ranked [lsort -integer -index 0 $ranked]
    set total [llength $ranked]
    if {$total < $count} { error "scan: $total scan flops for $count chains" }

    # Balanced cut
    set chains {}
    set start 0
    for {set chain 0} {$chain < $count} {incr chain} {
        set end [expr {($chain + 1) * $total / $count}]
        lappend chains [lrange $ranked $start [expr {$end - 1}]]
        set start $end
    }

    # Chains go to the scan port pairs in order of the pairs along the edge
    set pairs {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set pin [lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0]
        lappend pairs [list $chain [[$pin getBBox] xMin]]
    }
    set pairs [lsort -real -index 1 $pairs]
    set centres {}
    set index 0
    foreach chain $chains {
        set sum 0
        foreach cell $chain { incr sum [lindex [[lindex $cell 2] getLocation] 0] }
        lappend centres [list $index [expr {$sum / double([llength $chain])}]]
        incr index
    }
    set centres [lsort -real -index 1 $centres]

    set file [open $chain_file w]
    puts $file "# chain position instance kind clock, from scan_in\[chain\] to scan_out\[chain\]"
    set latches 0
    foreach pair $pairs centre $centres {
        set port [lindex $pair 0]
        set cells [lindex $chains [lindex $centre 0]]
        set cells [chain_end_clear $cells]
        incr latches [stitch_chain $port $cells $file]
    }
    close $file
    puts "scan: $total flops in $count chains of [expr {$total / $count}] to [expr {($total + $count - 1) / $count}], $latches lockup latches"
}

# No chain may end on a synchronizer's first stage, nor hand over to a
# lockup latch from one, because its output must feed the second stage only.
proc chain_end_clear {cells} {
    for {set index [expr {[llength $cells] - 1}]} {$index > 0} {incr index -1} {
        set cell [lindex $cells $index]
        set next [lindex $cells [expr {$index + 1}]]
        set last [expr {$next eq "" || [lindex $next 3] ne [lindex $cell 3]}]
        if {$last && [is_sync_first_stage [lindex $cell 2]]} {
            set before [lindex $cells [expr {$index - 1}]]
            if {[lindex $before 3] eq [lindex $cell 3] && ![is_sync_first_stage [lindex $before 2]]} {
                set cells [lreplace $cells [expr {$index - 1}] $index $cell $before]
            }
        }
    }
    return $cells
}

proc stitch_chain {port cells file} {
    global lockup_master
    set block [ord::get_db_block]
    set latch_master [[ord::get_db] findMaster $lockup_master]
    set net [port_net "scan_in\[$port\]"]
    set domain ""
    set previous ""
    set latches 0
    set position 0
    foreach cell $cells {
        lassign $cell - - inst root
        if {$domain ne "" && $root ne $domain} {
            set latch [odb::dbInst_create $block $latch_master "scan_lockup_$port"]
            $latch setLocation {*}[$previous getLocation]
            $latch setPlacementStatus PLACED
            [$latch findITerm D] connect $net
            [$latch findITerm CLK] connect [pin_net $previous CLK]
            set net [odb::dbNet_create $block "scan_lockup_${port}_q"]
            [$latch findITerm Q] connect $net
            puts $file "$port [incr position] [plain_name $latch] lockup $domain"
            incr latches
        }
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} { $si disconnect }
        $si connect $net
        puts $file "$port [incr position] [plain_name $inst] flop $root"
        set net [pin_net $inst QN]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_[$inst getName]_qn"]
            [$inst findITerm QN] connect $net
        }
        set domain $root
        set previous $inst
    }

    # The RTL ties each scan output low; the chain's last flop drives it now
    set out [[$block findBTerm "scan_out\[$port\]"] getNet]
    foreach iterm [$out getITerms] {
        set tie [$iterm getInst]
        $iterm disconnect
        if {[string match TIELO* [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
    }
    set bterm [$block findBTerm "scan_out\[$port\]"]
    $bterm connect $net
    if {[llength [$out getITerms]] == 0 && [llength [$out getBTerms]] == 0} { odb::dbNet_destroy $out }
    return $latches
}

# ------------------------------------------------------------------
# Order behind the clock tree
# ------------------------------------------------------------------

# Neighbours on a chain that hang on different clock leaves see the skew
# between them, and each such shift path takes hold buffers. Once the tree
# stands, every run of flops between lockup latches is ordered anew: flops
# of one leaf net stay together, leaves follow the curve. The chains keep
# their flops, ports and latches.
proc scan_restitch {chain_file new_file} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set order 10
    set scale [expr {((1 << $order) - 1) / double(max([$die dx], [$die dy]))}]

    set runs [read_chain_runs $chain_file]
    set out [open $new_file w]
    puts $out "# chain position instance kind clock, from scan_in\[chain\] to scan_out\[chain\]"
    set moved 0
    set position [dict create]
    foreach run $runs {
        lassign $run port cells latch
        set head [[[lindex $cells 0] findITerm SI] getNet]
        set tail [run_tail $port [lindex $cells end] $latch]

        # Leaves in curve order, flops in curve order within each leaf
        set keyed {}
        set leaves [dict create]
        foreach inst $cells {
            lassign [$inst getLocation] x y
            set key [hilbert_index [expr {int(($x - [$die xMin]) * $scale)}] [expr {int(($y - [$die yMin]) * $scale)}] $order]
            set leaf [[$inst findITerm CLK] getNet]
            dict lappend leaves $leaf $key
            lappend keyed [list $inst $leaf $key]
        }
        set rank [dict create]
        dict for {leaf keys} $leaves {
            dict set rank $leaf [expr {[tcl::mathop::+ {*}$keys] / double([llength $keys])}]
        }
        set keyed [lsort -integer -index 2 $keyed]
        set keyed [lsort -command [list compare_leaf $rank] $keyed]
        set ordered [lmap item $keyed { lindex $item 0 }]
        set ordered [run_end_clear $ordered]

        # Rewire
        set net $head
        foreach inst $ordered {
            set si [$inst findITerm SI]
            if {[$si getNet] ne $net} {
                $si disconnect
                $si connect $net
                incr moved
            }
            set net [pin_net $inst QN]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "scan_[$inst getName]_qn"]
                [$inst findITerm QN] connect $net
            }
        }
        if {[$tail getNet] ne $net} {
            $tail disconnect
            $tail connect $net
        }

        foreach inst $ordered {
            dict incr position $port
            puts $out "$port [dict get $position $port] [plain_name $inst] flop [clock_root $inst]"
        }
        if {$latch ne ""} {
            dict incr position $port
            puts $out "$port [dict get $position $port] [plain_name $latch] lockup [clock_root [lindex $ordered end]]"
        }
    }
    close $out
    puts "scan: chains ordered by clock leaf, $moved scan inputs moved"
}

proc compare_leaf {rank a b} {
    set left [dict get $rank [lindex $a 1]]
    set right [dict get $rank [lindex $b 1]]
    return [expr {$left < $right ? -1 : ($left > $right ? 1 : 0)}]
}

# Runs of flops between the ports and lockup latches, from the chain file
proc read_chain_runs {chain_file} {
    set block [ord::get_db_block]
    set runs {}
    set cells {}
    set current ""
    set in [open $chain_file]
    while {[gets $in line] >= 0} {
        if {[string match #* $line]} continue
        lassign $line port - name kind
        if {$port ne $current && [llength $cells]} {
            lappend runs [list $current $cells ""]
            set cells {}
        }
        set current $port
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "scan: chain cell $name is missing" }
        if {$kind eq "lockup"} {
            lappend runs [list $port $cells $inst]
            set cells {}
        } else {
            lappend cells $inst
        }
    }
    close $in
    if {[llength $cells]} { lappend runs [list $current $cells ""] }
    return $runs
}

# The pin that takes a run's last output: the lockup latch, or the first pin
# on the way back from scan_out whose net serves nothing else
proc run_tail {port last latch} {
    if {$latch ne ""} { return [$latch findITerm D] }
    set bterm [[ord::get_db_block] findBTerm "scan_out\[$port\]"]
    set sink $bterm
    set net [$bterm getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        if {$inst eq $last || $loads > 1} { return $sink }
        set sink [$inst findITerm A]
        if {$sink eq "NULL"} break
        set net [$sink getNet]
    }
    error "scan: no way from [$last getName] to scan_out\[$port\]"
}

# A run may not end on a synchronizer's first stage
proc run_end_clear {cells} {
    set last [expr {[llength $cells] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
        if {![is_sync_first_stage [lindex $cells $index]]} break
    }
    if {$index < 0 || $index == $last} { return $cells }
    set cell [lindex $cells $index]
    return [concat [lreplace $cells $index $index] [list $cell]]
}
