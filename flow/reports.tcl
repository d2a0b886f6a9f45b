# ------------------------------------------------------------------
# reports.tcl    Slack by unit and stage summaries
# ------------------------------------------------------------------

# Worst and total negative setup slack of each top-level unit, from the
# failing endpoints. The lanes count as one unit.
proc report_unit_slack {file} {
    set ends $file.ends
    report_checks -path_delay max -group_path_count 1000000 -format end -slack_max 0 > $ends
    set units [dict create]
    set in [open $ends]
    while {[gets $in line] >= 0} {
        if {![regexp {^(\S+)\s+\(\S+\)\s+\S+\s+\S+\s+(-[\d.]+)} $line -> pin slack]} continue
        set unit [lindex [split [string map {\\ {}} $pin] ./] 0]
        regsub {^g_lane\[\d+\]$} $unit {g_lane[*]} unit
        if {![dict exists $units $unit]} { dict set units $unit [list 0 0.0 0.0] }
        lassign [dict get $units $unit] count worst total
        dict set units $unit [list [incr count] [expr {min($worst, $slack)}] [expr {$total + $slack}]]
    }
    close $in
    file delete $ends

    set out [open $file w]
    puts $out [format "%-16s %9s %10s %12s" unit endpoints wns_ps tns_ps]
    foreach {unit figures} [lsort -stride 2 -real -index {1 1} $units] {
        lassign $figures count worst total
        puts $out [format "%-16s %9d %10.1f %12.1f" $unit $count $worst $total]
    }
    close $out
}
