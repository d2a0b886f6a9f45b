# ------------------------------------------------------------------
# regions.tcl    Placement regions and their utilization
# ------------------------------------------------------------------

proc region_of {name regions} {
    dict for {region spec} $regions {
        foreach prefix [lindex $spec 0] {
            if {[string first $prefix $name] == 0} { return $region }
        }
    }
    return ""
}

proc value_of {table key} {
    return [expr {[dict exists $table $key] ? [dict get $table $key] : 0.0}]
}

proc box_overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set dx [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set dy [expr {min($ay1, $by1) - max($ay0, $by0)}]
    return [expr {$dx > 0 && $dy > 0 ? $dx * $dy : 0.0}]
}

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc inst_area {inst} {
    set master [$inst getMaster]
    return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Utilization of the whole L, of each leg and of each region. A region's
# cells count against its box less the macros in it, and are shared out
# between the legs by how much of the box lies in each. Once cells are
# placed, the legs are also measured by where the cells stand.
proc report_region_utilization {regions core_area file} {
    global plan_core plan_notch
    set block [ord::get_db_block]
    lassign $plan_notch third half
    set legs [dict create west [list 0 0 $third 1e6] south [list $third 0 1e6 $half]]
    set west_core [expr {([lindex $plan_core 6] - [lindex $plan_core 0]) * ([lindex $plan_core 9] - [lindex $plan_core 1])}]
    set leg_core [dict create west $west_core south [expr {$core_area - $west_core}]]
    set assigned [assign_regions $regions]

    set cells [dict create]
    set macros [dict create]
    set fixed [dict create west 0.0 south 0.0]
    set placed [dict create west 0.0 south 0.0]
    set total 0.0
    set loose 0.0
    set placed_cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} continue
        set area [inst_area $inst]
        set total [expr {$total + $area}]
        set box [$inst getBBox]
        set leg [expr {[microns [expr {([$box xMin] + [$box xMax]) / 2}]] < $third ? "west" : "south"}]
        if {[$inst isPlaced]} {
            dict set placed $leg [expr {[dict get $placed $leg] + $area}]
            if {[$master getType] eq "CORE"} { incr placed_cells }
        }
        if {[$master isBlock] || [$master getType] ne "CORE"} {
            dict set fixed $leg [expr {[dict get $fixed $leg] + $area}]
            if {[$master isBlock]} {
                set outline [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { microns $value }]
                dict for {region spec} $regions {
                    dict set macros $region [expr {[value_of $macros $region] + [box_overlap [lindex $spec 1] $outline]}]
                }
            }
        } elseif {[dict exists $assigned $inst]} {
            set region [dict get $assigned $inst]
            dict set cells $region [expr {[value_of $cells $region] + $area}]
        } else {
            set loose [expr {$loose + $area}]
        }
    }

    set planned $fixed
    set out [open $file w]
    puts $out [format "%-16s %10s %10s %8s" region cells_um2 room_um2 util_pct]
    dict for {region spec} $regions {
        set box [lindex $spec 1]
        set room [expr {[box_overlap $box [dict get $legs west]] + [box_overlap $box [dict get $legs south]] - [value_of $macros $region]}]
        set area [value_of $cells $region]
        puts $out [format "%-16s %10.0f %10.0f %8.1f" $region $area $room [expr {100 * $area / max($room, 1)}]]
        set whole [box_overlap $box {0 0 1e6 1e6}]
        foreach leg {west south} {
            set share [expr {[box_overlap $box [dict get $legs $leg]] / $whole}]
            dict set planned $leg [expr {[dict get $planned $leg] + $share * $area}]
        }
    }
    foreach leg {west south} {
        set share [expr {[dict get $leg_core $leg] / $core_area}]
        dict set planned $leg [expr {[dict get $planned $leg] + $share * $loose}]
    }

    puts $out ""
    puts $out [format "%-16s %10s %10s %8s %10s" leg planned_um2 core_um2 util_pct placed_pct]
    foreach leg {west south} {
        set core [dict get $leg_core $leg]
        set where [expr {$placed_cells ? [format %.1f [expr {100 * [dict get $placed $leg] / $core}]] : "-"}]
        puts $out [format "%-16s %10.0f %10.0f %8.1f %10s" $leg [dict get $planned $leg] $core \
            [expr {100 * [dict get $planned $leg] / $core}] $where]
    }
    puts $out [format "%-16s %10.0f %10.0f %8.1f" L $total $core_area [expr {100 * $total / $core_area}]]
    puts $out [format "\ncells without a region: %.0f um2, shared by core area" $loose]
    close $out
    set in [open $file]
    puts [read $in]
    close $in
}

# Region of every standard cell. Registers and RTL instances carry their
# unit in the name; the gates that synthesis named anew take the region
# that most of their neighbours have, pass by pass.
proc assign_regions {regions} {
    set block [ord::get_db_block]
    set assigned [dict create]
    set open {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        set region [region_of [plain_name $inst] $regions]
        if {$region eq ""} {
            lappend open $inst
        } else {
            dict set assigned $inst $region
        }
    }
    for {set pass 0} {$pass < 40 && [llength $open]} {incr pass} {
        set still {}
        foreach inst $open {
            set votes [dict create]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 32} continue
                foreach other [$net getITerms] {
                    set peer [$other getInst]
                    if {[dict exists $assigned $peer]} { dict incr votes [dict get $assigned $peer] }
                }
            }
            if {[dict size $votes] == 0} {
                lappend still $inst
                continue
            }
            set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
            dict set assigned $inst $best
        }
        set open $still
    }
    return $assigned
}
