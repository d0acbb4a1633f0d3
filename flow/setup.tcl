# Libraries, corners and wire models, read by every stage
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

set platform $::env(PLATFORM_DIR)
set libs $platform/lib/NLDM
set sram_masters {fakeregfile_128x64 fakeregfile_64x64 fakeram7_128x64}
set_thread_count $flow_threads

# Slow corner for setup, fast corner for hold. The macros have a typical view only, which serves both.
define_corners ss ff
foreach corner {ss ff} kit {SS FF} {
    foreach vt $flow_vt {
        foreach group {AO INVBUF OA SIMPLE} date {211120 220122 211120 211120} {
            read_liberty -corner $corner $libs/asap7sc7p5t_${group}_${vt}_${kit}_nldm_${date}.lib.gz
        }
        read_liberty -corner $corner $libs/asap7sc7p5t_SEQ_${vt}_${kit}_nldm_220123.lib
    }
    foreach macro $sram_masters {
        read_liberty -corner $corner $libs/$macro.lib
    }
}

# The first stage reads the netlist, every later one the database of the stage before
if {[file extension $::env(FLOW_INPUT)] eq ".odb"} {
    read_db $::env(FLOW_INPUT)
} else {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt $flow_vt {
        read_lef $platform/lef/asap7sc7p5t_28_[dict get {RVT R LVT L SLVT SL} $vt]_1x_220121a.lef
    }
    foreach macro $sram_masters {
        read_lef $platform/lef/$macro.lef
    }
    read_verilog $::env(FLOW_INPUT)
    link_design $::env(FLOW_TOP)
}

# Behind the clock tree the port budgets count from the registers' mean clock arrival, which the
# SDC finds only once the tree is marked built
if {[info exists ::env(FLOW_CLOCK_TREE)]} {
    set ::clock_tree_built 1
}

# Stages time the union of the modes: scan_en is left free, so that shift paths get their repairs
# too. A report of one mode keeps its strap. The tree stage reads the constraints again once it
# has built the tree.
proc read_constraints {} {
    if {[info exists ::env(FLOW_PORT_TOLERANCE)]} {
        set ::flow_port_tolerance $::repair_port_tolerance
    }
    read_sdc $::env(FLOW_SDC)
    if {![info exists ::env(FLOW_MODE)]} {
        unset_case_analysis [get_ports scan_en]
    }
    if {[info exists ::clock_tree_built]} {
        set_propagated_clock [all_clocks]
    }
}
# A session on extracted wires reads the SPEF before the constraints, as sign-off does, because
# the port budgets count from the register nearest the mean clock arrival at the moment the
# constraints are read: read after them, the flow's reference register sat 9 ps from the extracted
# mean. The SPEF is read again afterwards, so that the loads that the constraints put on the ports
# are annotated too.
proc read_extracted {} {
    foreach corner {ss ff} {
        read_spef -corner $corner $::env(FLOW_SPEF)
    }
}
if {[info exists ::env(FLOW_SPEF)]} {
    read_extracted
}
read_constraints
if {[info exists ::env(FLOW_SPEF)]} {
    read_extracted
}

# Timing settings of the layout tool's own, which live with the tools
if {[info exists ::env(FLOW_TOOL_SETTINGS)]} {
    source $::env(FLOW_TOOL_SETTINGS)
}

source $platform/setRC.tcl

# The platform estimates clock wires at about 51 ohm/um. The tree runs on M4 to M7, and M5's
# 19 ohm/um is nearer the mark.
set_wire_rc -clock -layer M5
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}

# SLVT only where a stage places it on purpose (the port hold delays)
set_dont_use {*_ASAP7_75t_SL}

# Stage output: the database and a DEF of it
proc write_stage {} {
    write_db $::env(FLOW_OUTPUT).odb
    write_def $::env(FLOW_OUTPUT).def
}
