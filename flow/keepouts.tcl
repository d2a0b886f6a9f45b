# ------------------------------------------------------------------
# keepouts.tcl    Routing keep-outs of a released abstract
# ------------------------------------------------------------------

# A block that replaces a released one keeps its wires out of the area that
# the released abstract leaves open (flow/edge_keepouts.py, run by make).
# The keep-outs bind the detailed router alone, since over a pin's gcell
# they take the global router's capacity away, and the stages that lay
# them down take them away again once the wires are drawn, so that the
# block's abstract holds none of them.

# One keep-out on a layer, in microns. A keep-out is no wide metal: the
# router spaces wires from it by the layer's minimum, not by the wide-metal
# spacing of its size.
proc create_keepout {name x0 y0 x1 y1} {
    set block [ord::get_db_block]
    set layer [[[ord::get_db] getTech] findLayer $name]
    if {$layer eq "NULL" || $layer eq ""} {
        error "keepouts: no layer $name"
    }
    set units [$block getDbUnitsPerMicron]
    set obstruction [odb::dbObstruction_create $block $layer \
        [expr {round($x0 * $units)}] [expr {round($y0 * $units)}] \
        [expr {round($x1 * $units)}] [expr {round($y1 * $units)}]]
    $obstruction setEffectiveWidth [$layer getWidth]
    return $obstruction
}

# The keep-outs of a file of lines 'LAYER x0 y0 x1 y1'
proc create_keepouts {file} {
    set created {}
    set in [open $file]
    foreach line [split [read $in] "\n"] {
        if {[string trim $line] eq ""} {
            continue
        }
        if {[llength $line] != 5} {
            error "keepouts: unreadable line '$line' in $file"
        }
        lappend created [create_keepout {*}$line]
    }
    close $in
    if {[llength $created] == 0} {
        error "keepouts: none in $file"
    }
    puts "keepouts: [llength $created] obstructions from $file"
    return $created
}

proc remove_keepouts {obstructions} {
    foreach obstruction $obstructions {
        odb::dbObstruction_destroy $obstruction
    }
}
