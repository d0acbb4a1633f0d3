# Clock trees for clk and hclk with the macros on their own early branch, then repair behind the tree
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/clocks.tcl
source $flow_dir/restitch.tcl

set_routing_layers -signal $flow_signal_layers -clock $flow_clock_layers
set block [ord::get_db_block]

switch $::env(FLOW_STEP) {
    tree {
        # The macros' clock entries (each port's own clock gate) come off before the tree. The
        # tree builder would balance them against the registers, and we want them early instead.
        set macro_nets {}
        foreach inst [sram_macros] {
            set entries [macro_clock_entries $inst]
            dict set macro_entries [$inst getName] $entries
            set net [[lindex $entries 0] getNet]
            foreach iterm $entries {
                if {[$iterm getNet] ne $net} {
                    error "[$inst getName] has its clock entries on different nets"
                }
                $iterm disconnect
            }
            dict set macro_nets [$inst getName] [$net getName]
        }

        estimate_parasitics -placement
        clock_tree_synthesis -root_buf $tree_root_buffer -buf_list $tree_buffers \
            -max_skew $tree_max_skew -max_slew $tree_max_slew
        set ::clock_tree_built 1
        read_constraints

        # The chains follow the leaves of the new tree
        restitch_chains $::env(FLOW_SCAN_CHAINS) $::env(FLOW_TREE_CHAINS)

        # Each macro gets a buffer of its own, beside its clock gates, on the tree that clocks its
        # request flops. It starts on the net two levels above their leaves and climbs, through
        # clock gates too, until it leads those flops by macro_clock_lead at the fast corner or
        # reaches the net that the macro had before the tree. It never hangs below a clock gate of
        # the tree: the macro's own gates take the lane clock in the netlist, with the enable of
        # the buffer's gate, and equivalence wants each gate on the clock that synthesis gave it.
        foreach inst [sram_macros] {
            set gate_net [$block findNet [dict get $macro_nets [$inst getName]]]
            set flop [lindex [request_flops $inst] 0]
            set path {}
            set floor 0
            set net [[$flop findITerm CLK] getNet]
            while {$net ne $gate_net} {
                set output [$net getFirstOutput]
                if {$output eq "NULL"} {
                    error "the tree above [$flop getName] does not reach the clock net [$gate_net getName]"
                }
                lappend path $net
                set input [[$output getInst] findITerm A]
                if {$input eq "NULL"} {
                    set input [[$output getInst] findITerm CLK]
                    set floor [llength $path]
                }
                set net [$input getNet]
            }
            lappend path $gate_net
            set level [expr {max($floor, min(2, [llength $path] - 1))}]

            set entries [dict get $macro_entries [$inst getName]]
            foreach iterm $entries {
                $iterm connect [lindex $path $level]
            }
            set x [expr {int([mean [lmap iterm $entries { expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2} }]])}]
            set y [expr {int([mean [lmap iterm $entries { expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2} }]])}]
            set name [string map {\\ {} . _ [ _ ] _} [$inst getName]]
            set buffer [insert_buffer -buffer_cell $macro_clock_buffer \
                -load_pins [lmap iterm $entries { sta_pin $iterm }] \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name ${name}_clock -net_name ${name}_clock]
            set buffer [$block findInst [get_full_name $buffer]]
            foreach iterm $entries {
                if {[[$iterm getMTerm] getName] eq "CLK"} {
                    replace_cell [get_cells [string map {\\ {}} [[$iterm getInst] getName]]] $macro_clock_gate
                }
            }
            dict set macro_branch [$inst getName] [list $buffer $path $level $floor]
        }
        detailed_placement

        estimate_parasitics -placement
        foreach inst [sram_macros] {
            lassign [dict get $macro_branch [$inst getName]] buffer path level floor
            while {[lindex [macro_clock_lead $inst ff] 2] < $macro_clock_lead && $level < [llength $path] - 1} {
                incr level
                set input [$buffer findITerm A]
                $input disconnect
                $input connect [lindex $path $level]
                estimate_parasitics -placement
            }
            dict set macro_branch [$inst getName] [list $buffer $path $level $floor]
            set_dont_touch [list [get_full_name [get_cells [$buffer getName]]]]
        }

        report_clock_latency -digits 1
        foreach inst [sram_macros] {
            lassign [dict get $macro_branch [$inst getName]] buffer path level floor
            puts [format "macro branch %-50s level %d of %d (lowest %d), lead at ff %.1f ps" [$inst getName] \
                $level [expr {[llength $path] - 1}] $floor [lindex [macro_clock_lead $inst ff] 2]]
        }
    }
    repair {
        source $flow_dir/port_delays.tcl
        resize_pin_flops [lmap port [get_ports $port_flop_inputs] { get_full_name $port }] $port_flop_cell
        detailed_placement
        place_port_delays [lmap port [get_ports $port_delay_inputs] { get_full_name $port }]
        detailed_placement

        estimate_parasitics -placement
        repair_design
        repair_timing -setup -setup_margin $repair_setup_margin
        repair_timing -hold -hold_margin $repair_hold_margin
        detailed_placement
        check_placement
    }
}

report_design_area
estimate_parasitics -placement
puts [format "setup at ss: worst %.1f ps, total %.1f ps" [worst_slack -max -corner ss] [total_negative_slack -max -corner ss]]
puts [format "hold at ff: worst %.1f ps, total %.1f ps" [worst_slack -min -corner ff] [total_negative_slack -min -corner ff]]

write_stage
