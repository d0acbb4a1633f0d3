# Restitch of the scan chains once the clock tree stands. Each chain keeps its flops, its ends and
# its lockup latch, and only its order changes: flops that hang on one leaf net of the tree follow
# each other, and the leaves follow each other along the strips of the core. The stitch after
# placement follows the strips alone and crosses from leaf to leaf every few flops, and each of
# those shift paths between two leaves with different arrivals needed hold buffers.

proc leaf_key {x y} {
    set strip [ord::microns_to_dbu $::scan_strip]
    set column [expr {int($x) / $strip}]
    list $column [expr {$column % 2 ? -int($y) : int($y)}]
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Flops in strip order, grouped by the net on their clock pin
proc leaf_order {insts} {
    set groups [dict create]
    foreach inst $insts {
        dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set keyed {}
    dict for {net members} $groups {
        set xs [lmap inst $members { lindex [inst_centre $inst] 0 }]
        set ys [lmap inst $members { lindex [inst_centre $inst] 1 }]
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        set inner {}
        foreach inst $members {
            lappend inner [list {*}[leaf_key {*}[inst_centre $inst]] [string map {\\ {}} [$inst getName]] $inst]
        }
        set inner [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $inner]]]
        lappend keyed [list {*}[leaf_key $x $y] $net [lmap entry $inner { lindex $entry 3 }]]
    }
    set order {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
        lappend order {*}[lindex $entry 3]
    }
    list $order [dict size $groups]
}

proc restitch_chains {old_list new_list} {
    set block [ord::get_db_block]

    # Members of each chain from the stitch after placement
    set members [dict create]
    set clocks [dict create]
    set file [open $old_list]
    while {[gets $file line] >= 0} {
        if {[string match "#*" $line] || [string trim $line] eq ""} continue
        lassign $line chain position kind name clock
        if {$kind eq "flop"} {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "restitch: no flop $name of chain $chain"
            }
            dict lappend members $chain $inst
            dict set clocks $name $clock
        }
    }
    close $file

    set list [open $new_list w]
    puts $list "# chain position kind name clock"
    puts $list "# Flops and latches in shift order from scan_in to scan_out, restitched by leaf of the clock"
    puts $list "# tree. Every flop passes its inverted state (QN) to the next scan input, the lockup latch"
    puts $list "# passes its input unchanged."
    set crossings 0
    set leaves 0
    dict for {chain flops} $members {
        set fabric {}
        set core {}
        foreach inst $flops {
            if {[dict get $clocks [string map {\\ {}} [$inst getName]]] eq "hclk"} {
                lappend fabric $inst
            } else {
                lappend core $inst
            }
        }
        lassign [leaf_order $fabric] fabric_order fabric_leaves
        lassign [leaf_order $core] core_order core_leaves
        set order [concat $fabric_order $core_order]
        incr leaves [expr {$fabric_leaves + $core_leaves}]

        # A chain of clk flops alone runs towards its scan output pin
        set out_pin [[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox]
        set distance {}
        foreach inst [list [lindex $order 0] [lindex $order end]] {
            lassign [inst_centre $inst] x y
            lappend distance [expr {abs($x - [$out_pin xMin]) + abs($y - [$out_pin yMin])}]
        }
        if {![llength $fabric] && [lindex $distance 0] < [lindex $distance 1]} {
            set order [lreverse $order]
        }

        # A synchroniser's first stage may not end a chain: it swaps places with the flop before it
        set last [expr {[llength $order] - 1}]
        for {set at $last} {$at > 0 && [regexp $::scan_sync_first_stage [string map {\\ {}} [[lindex $order $at] getName]]]} {incr at -1} {}
        if {$at != $last} {
            set first_stage [lindex $order $last]
            set order [lreplace $order $last $last [lindex $order $at]]
            set order [lreplace $order $at $at $first_stage]
        }

        set position 0
        puts $list "$chain $position port scan_in\[$chain\] -"
        set previous_net [$block findNet "scan_in_gated_$chain"]
        set in_gate [$block findInst "scan_in_gate_$chain"]
        set out_gate [$block findInst "scan_out_gate_$chain"]
        if {$previous_net eq "NULL" || $in_gate eq "NULL" || $out_gate eq "NULL"} {
            error "restitch: chain $chain has no scan_in gate, net or scan_out gate"
        }
        $in_gate setDoNotTouch 0
        $out_gate setDoNotTouch 0
        $in_gate setLocation {*}[inst_centre [lindex $order 0]]
        $in_gate setPlacementStatus PLACED
        set previous_clock ""
        set previous_leaf ""
        foreach inst $order {
            set name [string map {\\ {}} [$inst getName]]
            set clock [dict get $clocks $name]
            if {$previous_clock eq "hclk" && $clock eq "clk"} {
                set latch [$block findInst "scan_lockup_$chain"]
                set latched [$block findNet "scan_lockup_${chain}_q"]
                if {$latch eq "NULL" || $latched eq "NULL"} {
                    error "restitch: chain $chain changes clock but has no lockup latch"
                }
                # The latch keeps its place and the leaf that the tree built for it. Moved
                # away from that leaf, its clock pin's slew reached 138 ps against 60.
                [$latch findITerm D] connect $previous_net
                set previous_net $latched
                puts $list "$chain [incr position] latch scan_lockup_$chain hclk"
            }
            set leaf [[[$inst findITerm CLK] getNet] getName]
            if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
                incr crossings
            }
            [$inst findITerm SI] connect $previous_net
            puts $list "$chain [incr position] flop $name $clock"
            set previous_net [[$inst findITerm QN] getNet]
            set previous_clock $clock
            set previous_leaf $leaf
        }
        [$out_gate findITerm A] connect $previous_net
        $out_gate setLocation {*}[inst_centre [lindex $order end]]
        $out_gate setPlacementStatus PLACED
        $in_gate setDoNotTouch 1
        $out_gate setDoNotTouch 1
        puts $list "$chain [incr position] port scan_out\[$chain\] -"
    }
    close $list
    puts "restitch: [dict size $members] chains over $leaves leaf groups, $crossings shift paths from one clock net to another"

    # Buffers that placement put on the old shift wires now drive nothing
    set removed 0
    set found 1
    while {$found} {
        set found 0
        foreach inst [$block getInsts] {
            if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL" || [llength [$output getBTerms]] > 0} continue
            if {[llength [$output getITerms]] > 1} continue
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            incr removed
            set found 1
        }
    }
    puts "restitch: $removed buffers left driving nothing removed"
}
