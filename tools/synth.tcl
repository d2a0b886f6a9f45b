# ------------------------------------------------------------------
# synth.tcl    Flat synthesis of the block
# ------------------------------------------------------------------

set top     $::env(DESIGN_TOP)
set netlist $::env(SYNTH_NETLIST)
set reports $::env(SYNTH_REPORTS)
file mkdir $reports [file dirname $netlist]

set_thread_count $::env(THREADS)

# ------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------

# Slow corner, the base flavour first for its units, the SRAMs last
read_liberty -dont_use $::env(DONT_USE_CELLS) {*}$::env(LIB_SLOW) {*}$::env(MACRO_LIBS)
read_lef {*}$::env(TECH_LEF) {*}$::env(CELL_LEFS) {*}$::env(MACRO_LEFS)
flow_source $::env(LAYER_RC_TCL)

set_tie_cells -per_port -low {TIELOx1_ASAP7_75t_L L} -high {TIEHIx1_ASAP7_75t_L H}
set_port_buffer BUFx2_ASAP7_75t_L

# ------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------

# One source a line, with +incdir+ and +define+ lines, relative to the
# repository root or else to the list's own folder
proc source_path {path} {
    if {[file exists $path]} { return $path }
    return [file join [file dirname $::env(RTL_FILELIST)] $path]
}

set sources {}
set options [list -top $top]
set list [open $::env(RTL_FILELIST)]
foreach line [split [read $list] \n] {
    set line [string trim [regsub {(//|#).*$} $line {}]]
    if {$line eq ""} continue
    if {[regexp {^\+incdir\+(.+)$} $line -> dir]} {
        lappend options -include [source_path $dir]
    } elseif {[regexp {^\+define\+(.+)$} $line -> define]} {
        lappend options -define $define
    } else {
        lappend sources [source_path $line]
    }
}
close $list
read_rtl {*}$options {*}$sources

# ------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------

# Registers keep their names and stay one for one with the RTL, so that the
# equivalence and RTL checks of sign-off can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Clock gates come from the RTL wrappers only.
set_clock_gating -off

# The reset test bypass stays as built from kit cells, so that with
# test_mode held low no timing path runs from a reset port past it.
set bypass {}
foreach sync {u_rst_core u_rst_fabric u_cfg.u_core_reset_fabric u_cfg.u_fabric_reset_core} {
    foreach cell {u_test_mode_n u_test_reset u_function_reset u_reset} { lappend bypass $sync.$cell }
}
set_dont_touch $bypass

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

synthesize -effort $::env(SYNTH_EFFORT) -stages $reports/stages

report_results                > $reports/results.rpt
report_estimate -path_count 4 > $reports/estimate.rpt
report_cell_usage -flat       > $reports/cells.rpt
report_design_area            > $reports/area.rpt
report_checks -path_count 20  > $reports/paths.rpt
write_netlist $netlist
