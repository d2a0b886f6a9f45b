# ------------------------------------------------------------------
# clock_arrivals.tcl    Clock arrival of every register, by group
# ------------------------------------------------------------------

set corner   $::env(CLOCK_CORNER)
set database $::env(CLOCK_ODB)
set out      $::env(CLOCK_OUT)
source tools/layout.tcl

# ------------------------------------------------------------------
# Design at one corner
# ------------------------------------------------------------------

set libraries [dict create slow $::env(LIB_SLOW) fast $::env(LIB_FAST)]
foreach lib [concat [dict get $libraries $corner] $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_db $database

set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_RC_TCL)
use_extraction_rules $::env(RC_RULES)
extract_routed

# ------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------

# The counters, the registers that they exchange data with, the registers
# on port paths, and the rest. A register is in the first group that takes it.
set counters [get_cells -quiet u_cfg.u_registers.u_sat_counters.*]
set counter_flops {}
foreach cell $counters {
    if {[get_property $cell is_sequential] && ![get_property $cell is_clock_gate]} { lappend counter_flops $cell }
}

set neighbours [dict create]
if {[llength $counter_flops]} {
    set inputs  [get_pins -of_objects $counter_flops -filter "direction==input"]
    set outputs [get_pins -of_objects $counter_flops -filter "direction==output"]
    foreach cell [get_fanin -to $inputs -startpoints_only -only_cells] { dict set neighbours [get_full_name $cell] 1 }
    foreach cell [get_fanout -from $outputs -endpoints_only -only_cells] { dict set neighbours [get_full_name $cell] 1 }
}

set data_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk_core clk_fabric}} { lappend data_inputs $port }
}
set at_ports [dict create]
foreach cell [get_fanout -from $data_inputs -endpoints_only -only_cells] { dict set at_ports [get_full_name $cell] 1 }
foreach cell [get_fanin -to [all_outputs] -startpoints_only -only_cells] { dict set at_ports [get_full_name $cell] 1 }

proc group_of {cell} {
    if {[string match u_cfg.u_registers.u_sat_counters.* $cell]} { return counters }
    if {[dict exists $::neighbours $cell]} { return neighbours }
    if {[dict exists $::at_ports $cell]} { return ports }
    return rest
}

# ------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------

# Late arrival of the rising edge at the clock pin, with the clock net and
# the cell that drives it
set file [open $out w]
puts $file "register\tclock\tgroup\tarrival_ps\tclock_net\tdriver"
set block [ord::get_db_block]
foreach clock {clk_core clk_fabric} {
    foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_clock_gate]} continue
        set name [get_full_name $cell]
        if {[[$block findInst $name] isBlock]} continue
        set late [get_property $pin arrival_max_rise]
        if {$late eq "" || $late eq "INF" || $late eq "-INF"} { error "no clock arrival at [get_full_name $pin]" }
        set net [get_nets -of_objects $pin]
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        set driver [expr {$driver eq "" ? "-" : [get_full_name [get_cells -of_objects $driver]]}]
        puts $file [format "%s\t%s\t%s\t%.2f\t%s\t%s" $name $clock [group_of $name] $late [get_full_name $net] $driver]
    }
}
close $file
puts "clock arrivals at $corner: $out"
