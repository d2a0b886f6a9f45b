# ------------------------------------------------------------------
# paths.tcl    Worst paths through the ECOs' logic and the RX path
# ------------------------------------------------------------------

source flow/settings.tcl
read_stage_input
extract_routed

# Endpoint groups by register name, as written in the RTL
set groups {
    counters      {u_cfg.u_registers.u_sat_counters.* u_cfg.u_registers.sat_clear*}
    flag          {u_rx.res_clipped*}
    read_value    {u_cfg.u_registers.local_value*}
    decode        {u_cfg.u_registers.request_kind* u_cfg.u_registers.read_kind* u_cfg.u_parser.status*}
    rx_difference {u_rx.res_data* u_rx.res_branch* u_rx.difference_valid*}
    rx_output     {u_rx.rx_out_*}
    tap           {u_rx.tap_open* u_rx.pair_tapped* u_rx.pair_tag* u_rx.res_phase* u_rx.res_index* u_rx.res_valid*}
    derot_first   {u_derot.start_*}
    solver_state  {u_solver.state* u_solver.solver_busy*}
}

set out [open $::env(PATHS_OUT) w]
puts $out "group\tcorner\tcheck\tslack_ps\tendpoint"
foreach {group patterns} $groups {
    set pins {}
    foreach pattern $patterns {
        foreach pin [get_pins -quiet $pattern/D] { lappend pins $pin }
    }
    if {[llength $pins] == 0} {
        puts $out "$group\t-\t-\t-\tno registers"
        continue
    }
    foreach scene [sta::scenes] {
        foreach {delay check} {max setup min hold} {
            set path [find_timing_paths -to $pins -path_delay $delay -scenes [$scene name]]
            if {[llength $path] == 0} {
                puts $out "$group\t[$scene name]\t$check\t-\tunconstrained"
                continue
            }
            set path [lindex $path 0]
            puts $out [format "%s\t%s\t%s\t%.1f\t%s" $group [$scene name] $check [get_property $path slack] \
                [get_full_name [get_property $path endpoint]]]
        }
    }
}
close $out
