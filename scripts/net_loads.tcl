# ------------------------------------------------------------------
# net_loads.tcl    Length and capacitance of every routed net
# ------------------------------------------------------------------

set database $::env(POWER_ODB)
set out      $::env(NET_LOADS_OUT)
source tools/layout.tcl

# ------------------------------------------------------------------
# Design at the typical corner, routed wires extracted
# ------------------------------------------------------------------

foreach lib [concat $::env(LIB_TYPICAL) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_db $database
read_sdc $::env(POWER_SDC)

source $::env(LAYER_RC_TCL)
use_extraction_rules $::env(RC_RULES)
extract_routed

# ------------------------------------------------------------------
# One row per net
# ------------------------------------------------------------------

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set corner [sta::cmd_corner]

set file [open $out w]
puts $file "net\ttype\tdriver\tmaster\tloads\tlength_um\twire_ff\tpin_ff"
foreach db_net [$block getNets] {
    set type [$db_net getSigType]
    if {$type in {POWER GROUND}} continue

    set driver -
    set master -
    set loads 0
    foreach iterm [$db_net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            set driver [[$iterm getInst] getName]
            set master [[[$iterm getInst] getMaster] getName]
        } else {
            incr loads
        }
    }
    foreach bterm [$db_net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set driver port
            set master port
        } else {
            incr loads
        }
    }

    set wire [$db_net getWire]
    set length [expr {$wire eq "NULL" ? 0.0 : double([$wire getLength]) / $micron}]
    set net [sta::find_net [$db_net getName]]
    if {$net eq "NULL"} {
        set wire_cap 0.0
        set pin_cap 0.0
    } else {
        set wire_cap [expr {1e15 * [$net wire_capacitance $corner max]}]
        set pin_cap [expr {1e15 * [$net pin_capacitance $corner max]}]
    }
    puts $file [format "%s\t%s\t%s\t%s\t%d\t%.3f\t%.4f\t%.4f" \
        [$db_net getName] $type $driver $master $loads $length $wire_cap $pin_cap]
}
close $file
puts "net loads: [llength [$block getNets]] nets, $out"
