# ------------------------------------------------------------------
# settings.tcl    Kit, corners and layer settings of every stage
# ------------------------------------------------------------------

set design  $::env(DESIGN_TOP)
set pnr_dir $::env(PNR_DIR)
set reports $::env(PNR_REPORTS)
set stage   $::env(STAGE)
file mkdir $reports

# ------------------------------------------------------------------
# Kit
# ------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}

# Slow corner only until the clock tree is built
foreach lib [concat $::env(LIB_SLOW) $::env(MACRO_LIBS)] {
    read_liberty $lib
}

# ------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------

set signal_layers  M2-M7
set clock_layers   M4-M7
set tap_master     TAPCELL_ASAP7_75t_R
set tap_distance   25

# ------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------

# Same bars as synthesis. Scan flops, lockup latches and clock gates are
# placed by the flow and the RTL alone, and flops stay LVT.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL}
set scan_twins {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
    DFFLQNx1 SDFLx1
    DFFLQNx2 SDFLx2
    DFFLQNx3 SDFLx3
}
set lockup_master DLLx1_ASAP7_75t_L
set scan_chains   16

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------

proc read_stage_input {} {
    global design
    set input $::env(STAGE_INPUT)
    if {[file extension $input] eq ".odb"} {
        read_db $input
    } else {
        read_verilog $input
        link_design $design
    }
    read_constraints
    set_dont_use $::dont_use
}

# Later stages set clock_tree_built to 1 and read the constraints again,
# so that ports are timed against the built tree.
set clock_tree_built 0

proc read_constraints {} {
    read_sdc $::env(FLOW_SDC)
    source $::env(LAYER_RC_TCL)
    # The kit gives M8 and M9 no resistance, which stops drop analysis.
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

# Names as written in the RTL, without the escapes of the netlist
proc plain_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

proc write_stage {} {
    global pnr_dir stage
    write_db  $pnr_dir/$stage.odb
    write_def $pnr_dir/$stage.def
}
