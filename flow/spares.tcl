# ------------------------------------------------------------------
# spares.tcl    Spare cell islands for metal-only changes
# ------------------------------------------------------------------

# Islands of spare cells stand on a square grid over the L core, one at each
# grid point that lies clear of the macros, so that every register has an
# island within about 0.71 of a pitch. The block specification derives the
# pitch and the mix of an island from the first metal-only change that they
# serve (section 12.4).
#
# Every spare is named spare_iNN_KIND, NN the island. Logic inputs are tied
# low through the island's tie cells and outputs are left open. The flop and
# the clock gate hang on the core clock from placement on, so that every
# register clock pin is clocked. The clock tree stage takes them off the core
# clock for the core tree's build and gives them a tree of their own from
# the clock port (flow/clock.tcl). They stay free of dont_touch, which the
# tree builder refuses on a register. The other spares and the tie cells are
# dont_touch, so that repair neither sizes nor removes them. No spare is on a
# scan chain.

# Kind, master and the input pins that are tied, one entry a cell
set spare_mix {
    inv0   INVx2_ASAP7_75t_R     {A}
    inv1   INVx2_ASAP7_75t_R     {A}
    inv2   INVx2_ASAP7_75t_R     {A}
    buf0   BUFx2_ASAP7_75t_R     {A}
    buf1   BUFx2_ASAP7_75t_R     {A}
    nand0  NAND2x1_ASAP7_75t_R   {A B}
    nand1  NAND2x1_ASAP7_75t_R   {A B}
    nor0   NOR2x1_ASAP7_75t_R    {A B}
    nor1   NOR2x1_ASAP7_75t_R    {A B}
    and0   AND2x2_ASAP7_75t_R    {A B}
    and1   AND2x2_ASAP7_75t_R    {A B}
    or0    OR2x2_ASAP7_75t_R     {A B}
    or1    OR2x2_ASAP7_75t_R     {A B}
    aoi0   AOI22x1_ASAP7_75t_R   {A1 A2 B1 B2}
    oai0   OAI22x1_ASAP7_75t_R   {A1 A2 B1 B2}
    flop   SDFHx1_ASAP7_75t_L    {D SI SE}
    gate   ICGx1_ASAP7_75t_R     {ENA SE}
}
set spare_tie_master TIELOx1_ASAP7_75t_L
set spare_ties       2
set spare_prefix     spare_

# Corners of the L core as two boxes: the south bar and the west column
proc core_boxes {} {
    global plan_core
    lassign $plan_core x0 y0 x1 - - y1 x2 - - y2
    return [list [list $x0 $y0 $x1 $y1] [list $x0 $y1 $x2 $y2]]
}

proc inside {x y box} {
    lassign $box x0 y0 x1 y1
    return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

# Boxes of the macros with their halo and a margin for the island itself
proc macro_keepouts {margin} {
    global plan_halo
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set grow [expr {$plan_halo + $margin}]
        lappend boxes [list [expr {[microns [$box xMin]] - $grow}] [expr {[microns [$box yMin]] - $grow}] \
                            [expr {[microns [$box xMax]] + $grow}] [expr {[microns [$box yMax]] + $grow}]]
    }
    return $boxes
}

proc free_point {x y keepouts cores} {
    set in_core 0
    foreach box $cores {
        if {[inside $x $y $box]} { set in_core 1 }
    }
    if {!$in_core} { return 0 }
    foreach box $keepouts {
        if {[inside $x $y $box]} { return 0 }
    }
    return 1
}

# Grid points of the islands. A point over a macro moves to the nearest free
# point within a pitch, on a 0.5 um search, so that the registers along the
# macro's edge keep an island near; else it has no island.
proc island_points {pitch} {
    set cores [core_boxes]
    set keepouts [macro_keepouts 1.6]
    set shrunk [lmap box $cores {
        lassign $box x0 y0 x1 y1
        list [expr {$x0 + 1.6}] [expr {$y0 + 1.0}] [expr {$x1 - 1.6}] [expr {$y1 - 1.0}]
    }]
    lassign [lindex $cores 0] x0 y0 x1 -
    lassign [lindex $cores 1] - - - y2
    set points {}
    for {set y [expr {$y0 + $pitch / 2.0}]} {$y < $y2} {set y [expr {$y + $pitch}]} {
        for {set x [expr {$x0 + $pitch / 2.0}]} {$x < $x1} {set x [expr {$x + $pitch}]} {
            set in_core 0
            foreach box $cores {
                if {[inside $x $y $box]} { set in_core 1 }
            }
            if {!$in_core} continue
            if {[free_point $x $y $keepouts $shrunk]} {
                lappend points [list $x $y]
                continue
            }
            set best {}
            set reach [expr {double($pitch)}]
            for {set dy -$reach} {$dy <= $reach} {set dy [expr {$dy + 0.5}]} {
                for {set dx -$reach} {$dx <= $reach} {set dx [expr {$dx + 0.5}]} {
                    set d [expr {hypot($dx, $dy)}]
                    if {$d > $reach || ($best ne "" && $d >= [lindex $best 2])} continue
                    if {[free_point [expr {$x + $dx}] [expr {$y + $dy}] $keepouts $shrunk]} {
                        set best [list [expr {$x + $dx}] [expr {$y + $dy}] $d]
                    }
                }
            }
            if {$best eq ""} continue
            # A moved point within half a pitch of an island adds nothing.
            lassign $best bx by
            set near 0
            foreach point $points {
                if {hypot([lindex $point 0] - $bx, [lindex $point 1] - $by) < $pitch / 2.0} { set near 1 }
            }
            if {!$near} { lappend points [list $bx $by] }
        }
    }
    return $points
}

# The net that clocks the core registers ahead of the tree: the clock port's
# net, or the net after a port buffer
proc core_clock_net {} {
    set net [port_net clk_core]
    for {set depth 0} {$depth < 4} {incr depth} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { lappend loads $iterm }
        }
        if {[llength $loads] != 1} break
        set inst [[lindex $loads 0] getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} break
        set net [pin_net $inst Y]
    }
    return $net
}

# Create, tie, clock and place every island's spares; returns the count
proc insert_spares {pitch report} {
    global spare_mix spare_tie_master spare_ties spare_prefix
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set clock [core_clock_net]
    set row_height 0.27
    set points [island_points $pitch]
    if {![llength $points]} { error "spares: no island fits the core at a pitch of $pitch um" }

    set out [open $report w]
    puts $out "# island x_um y_um cells; pitch $pitch um, clocked on [$clock getName]"
    set count 0
    set area 0.0
    set island 0
    foreach point $points {
        lassign $point x y
        set tag [format "%s i%02d" $spare_prefix $island]
        set tag [string map {" " ""} $tag]
        # Ties first, then the mix in two rows, all at the grid point; the
        # legalizer spreads them into the free sites around it.
        set ties {}
        for {set t 0} {$t < $spare_ties} {incr t} {
            set tie [odb::dbInst_create $block [$db findMaster $spare_tie_master] ${tag}_tie$t]
            set net [odb::dbNet_create $block ${tag}_low$t]
            [$tie findITerm L] connect $net
            $tie setDoNotTouch 1
            lappend ties [list $tie $net]
        }
        set cells [lmap t $ties { lindex $t 0 }]
        set pins 0
        foreach {kind master tied} $spare_mix {
            set cell [$db findMaster $master]
            if {$cell eq "NULL"} { error "spares: no master $master" }
            set inst [odb::dbInst_create $block $cell ${tag}_$kind]
            foreach pin $tied {
                set net [lindex [lindex $ties [expr {$pins % $spare_ties}]] 1]
                [$inst findITerm $pin] connect $net
                incr pins
            }
            if {$kind in {flop gate}} {
                [$inst findITerm CLK] connect $clock
            } else {
                $inst setDoNotTouch 1
            }
            lappend cells $inst
        }
        foreach tie $ties { [lindex $tie 1] setDoNotTouch 1 }
        set offset 0.0
        set row 0
        foreach inst $cells {
            set width [microns [[$inst getMaster] getWidth]]
            $inst setLocation [expr {int($dbu * ($x + $offset - 1.5))}] [expr {int($dbu * ($y + $row * $row_height))}]
            $inst setPlacementStatus PLACED
            set offset [expr {$offset + $width}]
            if {$offset > 3.0} {
                set offset 0.0
                incr row
            }
            set area [expr {$area + [inst_area $inst]}]
            incr count
        }
        puts $out [format "%s %.2f %.2f %d" $tag $x $y [llength $cells]]
        incr island
    }
    puts $out [format "# %d islands, %d cells, %.1f um2" $island $count $area]
    close $out
    puts [format "spares: %d islands at a pitch of %g um, %d cells, %.1f um2" $island $pitch $count $area]
    return $count
}

# Distance from every register to its nearest island, largest and mean
proc report_spare_reach {report} {
    global spare_prefix
    set block [ord::get_db_block]
    set islands {}
    set registers {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {![string match {SDF*} $master] && ![string match {DFF*} $master] && ![string match {ASYNC_DFF*} $master]} continue
        lassign [$inst getLocation] x y
        if {[string match ${spare_prefix}* $name]} {
            lappend islands [list [microns $x] [microns $y]]
        } else {
            lappend registers [list $name [microns $x] [microns $y]]
        }
    }
    if {![llength $islands]} { error "spares: no spare flop to measure from" }
    set worst 0.0
    set sum 0.0
    set far ""
    foreach register $registers {
        lassign $register name x y
        set near 1e9
        foreach island $islands {
            lassign $island ix iy
            set near [expr {min($near, hypot($x - $ix, $y - $iy))}]
        }
        set sum [expr {$sum + $near}]
        if {$near > $worst} {
            set worst $near
            set far $name
        }
    }
    set out [open $report a]
    puts $out [format "# reach: %d registers, nearest island at most %.1f um (%s), mean %.1f um" \
        [llength $registers] $worst $far [expr {$sum / max(1, [llength $registers])}]]
    close $out
    puts [format "spares: nearest island at most %.1f um from a register (%s), mean %.1f um" \
        $worst $far [expr {$sum / max(1, [llength $registers])}]]
}
