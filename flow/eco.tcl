# ECO on the routed lane: the last setup misses on extracted wires, mended by swapping cells to
# another threshold voltage, whose cells have the same size and pins, so no wire moves
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]

switch $::env(FLOW_STEP) {
    extract {
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $::env(FLOW_OUTPUT).spef
    }
    find {
        set before [dict create]
        foreach inst [$block getInsts] {
            dict set before [$inst getName] [[$inst getMaster] getName]
        }

        # Extraction drops the router's patches, so one session extracts, this one reads the SPEF
        # before the constraints (setup.tcl) and finds the swaps, and a third makes them on the
        # routed database
        puts [format "eco: before, setup at ss %.1f ps, hold at ff %.1f ps" \
            [worst_slack -max -corner ss] [worst_slack -min -corner ff]]

        repair_timing -setup -setup_margin $eco_setup_margin -sequence vt_swap -match_cell_footprint \
            -skip_pin_swap -skip_remap -skip_gate_cloning -skip_buffering -skip_buffer_removal \
            -skip_last_gasp -copy_registers off
        puts [format "eco: after, setup at ss %.1f ps, hold at ff %.1f ps" \
            [worst_slack -max -corner ss] [worst_slack -min -corner ff]]

        # The port hold chains balanced on extracted wires
        source $flow_dir/port_delays.tcl
        tune_port_delays [lmap port [get_ports $port_delay_inputs] { get_full_name $port }]
        puts [format "eco: with the chains balanced, setup at ss %.1f ps, hold at ff %.1f ps" \
            [worst_slack -max -corner ss] [worst_slack -min -corner ff]]

        set file [open $::env(FLOW_ECO_SWAPS) w]
        set count 0
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {![dict exists $before $name]} {
                error "eco: the repair added $name"
            }
            set master [[$inst getMaster] getName]
            if {$master ne [dict get $before $name]} {
                puts $file [list $name $master]
                incr count
            }
        }
        close $file
        if {[llength [$block getInsts]] != [dict size $before]} {
            error "eco: the repair removed cells"
        }
        puts "eco: $count cells to swap"
    }
    apply {
        set db [ord::get_db]
        set file [open $::env(FLOW_ECO_SWAPS)]
        set count 0
        while {[gets $file line] >= 0} {
            lassign $line name master_name
            set inst [$block findInst $name]
            set master [$db findMaster $master_name]
            if {$inst eq "NULL" || $master eq "NULL"} {
                error "eco: no $name or no $master_name"
            }
            set old [$inst getMaster]
            if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
                error "eco: $master_name does not fit the sites of $name ([$old getName])"
            }
            set held [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $inst swapMaster $master
            $inst setDoNotTouch $held
            incr count
        }
        close $file
        puts "eco: $count cells swapped"
        write_stage
    }
}
