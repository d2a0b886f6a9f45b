# ------------------------------------------------------------------
# eco_synth.tcl    Synthesis of one ECO's logic alone
# ------------------------------------------------------------------

set netlist $::env(ECO_NETLIST)
file mkdir [file dirname $netlist]
set_thread_count $::env(THREADS)

# Libraries and settings as the release's synthesis
read_liberty -dont_use $::env(DONT_USE_CELLS) {*}$::env(LIB_SLOW) {*}$::env(MACRO_LIBS)
read_lef {*}$::env(TECH_LEF) {*}$::env(CELL_LEFS) {*}$::env(MACRO_LEFS)
flow_source $::env(LAYER_RC_TCL)
set_tie_cells -per_port -low {TIELOx1_ASAP7_75t_L L} -high {TIEHIx1_ASAP7_75t_L H}

read_rtl -top $::env(ECO_TOP) {*}$::env(ECO_SOURCES)

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -off

# The ports stay unbuffered: layout joins them to the block's nets.
read_sdc $::env(ECO_SDC)
synthesize -effort $::env(SYNTH_EFFORT)

report_cell_usage -flat > [file rootname $netlist]_cells.rpt
write_netlist $netlist
