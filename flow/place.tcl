# Placement: a first global placement for the scan chains, then repair and legal placement
source [file join [file dirname [info script]] setup.tcl]

set_routing_layers -signal $flow_signal_layers -clock $flow_clock_layers

switch $::env(FLOW_STEP) {
    global {
        # scan_en gets its own tree once the flops have places
        set_dont_touch [get_nets scan_en]
        global_placement -timing_driven -density $place_density -random_seed $place_seed
    }
    detail {
        # The chains and the scan_en tree came in at the places of their flops
        global_placement -incremental -density $place_density -random_seed $place_seed

        buffer_ports

        # The chains' end gates are don't-touch, because the restitch after the tree finds them by
        # name, and setup repair here had remapped some of them (design review R52)
        foreach inst [[ord::get_db_block] getInsts] {
            if {[regexp {^scan_(in|out)_gate_\d+$} [$inst getName]]} {
                $inst setDoNotTouch 1
            }
        }

        estimate_parasitics -placement
        repair_design

        # Most late paths at placement were single cells too weak for their loads (an INVx1
        # behind a flop's QN driving five adders took 139 ps), so sizing fixes them here
        repair_timing -setup -setup_margin $place_setup_margin -copy_registers off
        global_connect
        detailed_placement
        check_placement

        report_design_area
        estimate_parasitics -placement
        puts [format "setup at ss: worst %.1f ps, total %.1f ps" [worst_slack -max -corner ss] [total_negative_slack -max -corner ss]]
        puts [format "hold at ff: worst %.1f ps, total %.1f ps" [worst_slack -min -corner ff] [total_negative_slack -min -corner ff]]
    }
}

write_stage
