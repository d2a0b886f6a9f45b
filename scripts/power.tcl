# ------------------------------------------------------------------
# power.tcl    Typical-corner power of one activity run
# ------------------------------------------------------------------

set run      $::env(POWER_RUN)
set database $::env(POWER_ODB)
set out      $::env(POWER_OUT)
source tools/layout.tcl

# ------------------------------------------------------------------
# Design at the typical corner
# ------------------------------------------------------------------

foreach lib [concat $::env(LIB_TYPICAL) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_db $database
read_sdc $::env(POWER_SDC)

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------

# The figures hold only on the routed layout, so a database with any
# unrouted signal net stops the run instead of falling back to estimates.
set signal_nets 0
set routed_nets 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    incr signal_nets
    if {[$net getWire] ne "NULL"} {
        incr routed_nets
    }
}
if {$signal_nets == 0 || $routed_nets < $signal_nets} {
    puts "Error: $database has $routed_nets of $signal_nets signal nets routed, not a routed layout"
    exit 1
}

# Drivers without parasitics; with loaded_only, only those that drive a
# load, since a driver with no load (an open spare output) has no wire to
# annotate
proc unannotated_drivers {{loaded_only 0}} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
        puts "Error: no driver count in the parasitics report"
        exit 1
    }
    if {!$loaded_only} { return $count }
    set loaded 0
    foreach {match name} [regexp -all -inline -line {^\s+(\S+/\S+)$} $text] {
        set net [get_nets -quiet -of_objects [get_pins $name]]
        if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            incr loaded
        }
    }
    return $loaded
}

# Before extraction every driven net counts as unannotated.
set driven_nets [unannotated_drivers]
source $::env(LAYER_RC_TCL)
use_extraction_rules $::env(RC_RULES)
extract_routed
set extracted_nets [expr {$driven_nets - [unannotated_drivers 1]}]
puts "parasitics: extracted on $extracted_nets of $driven_nets driven nets, $routed_nets of $signal_nets signal nets routed"

# ------------------------------------------------------------------
# Activity and power
# ------------------------------------------------------------------

read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)

sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
puts $annotation

set pins 0
set annotated 0
foreach line [split $annotation \n] {
    if {![regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> origin count]} continue
    incr pins $count
    if {$origin ne "unannotated"} {
        incr annotated $count
    }
}

sta::redirect_string_begin
report_power -format json -digits 6
set groups [sta::redirect_string_end]
report_power -digits 4

# ------------------------------------------------------------------
# Result
# ------------------------------------------------------------------

set file [open $out w]
puts $file "{\"run\": \"$run\", \"database\": \"$database\","
puts $file " \"parasitics\": {\"source\": \"extracted\", \"driven_nets\": $driven_nets, \"extracted_nets\": $extracted_nets,"
puts $file "  \"signal_nets\": $signal_nets, \"routed_nets\": $routed_nets},"
puts $file " \"annotation\": {\"pins\": $pins, \"annotated\": $annotated},"
puts $file " \"power\": $groups}"
close $file
puts "power $run: extracted parasitics on $extracted_nets nets, $annotated of $pins pins annotated, $out"
