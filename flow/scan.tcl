# Scan: the swap to scan flops after the floorplan, and the chains after the first global placement
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set db [ord::get_db]

proc plain_name {object} {
    string map {\\ {}} [$object getName]
}

proc net_of_port {name} {
    set port [$::block findBTerm $name]
    if {$port eq "NULL"} {
        error "no port $name"
    }
    $port getNet
}

proc is_scan_flop {inst} {
    regexp {^SDF[HL]x\d_ASAP7_75t_} [[$inst getMaster] getName]
}

# Swap: every plain flop becomes the scan flop of the same drive and Vt, under the same name, with
# its enable on scan_en. The reset synchronisers (DFFASRHQNx1) have no scan twin and stay off the
# chains.
proc swap_flops {} {
    set enable [net_of_port scan_en]
    set swapped 0
    foreach inst [$::block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master -> edge drive vt]} continue
        set twin [$::db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
        if {$twin eq "NULL"} {
            error "no scan twin for [plain_name $inst] ($master)"
        }
        set name [$inst getName]
        set scan [odb::dbInst_create $::block $twin "${name}_scan"]
        foreach pin {CLK D QN} {
            [$scan findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        [$scan findITerm SE] connect $enable
        odb::dbInst_destroy $inst
        $scan rename $name
        incr swapped
    }
    puts "scan: $swapped flops swapped for scan flops"
}

# The clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        if {[info exists ::clock_of([$net getName])]} {
            return $::clock_of([$net getName])
        }
        set ports [$net getBTerms]
        if {[llength $ports]} {
            set ::clock_of([$net getName]) [[lindex $ports 0] getName]
            return $::clock_of([$net getName])
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        set input [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]
        set from [$cell findITerm $input]
        if {$from eq "NULL"} break
        set net [$from getNet]
    }
    error "no clock port behind [plain_name [$iterm getInst]]"
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Order along vertical strips of the core, up in one strip and down in the next
proc strip_order {insts} {
    set strip [ord::microns_to_dbu $::scan_strip]
    set keyed {}
    foreach inst $insts {
        lassign [centre $inst] x y
        set column [expr {$x / $strip}]
        set along [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $along [plain_name $inst] $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] { lindex $entry 3 }
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} {
        error "net $name exists already"
    }
    return $net
}

proc new_cell {master name location} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "instance $name exists already"
    }
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    return $inst
}

# Chains: cut into equal parts, lockup latch at the change of clock, scan_in and scan_out through
# gates on scan_en
proc stitch_chains {} {
    set flops {}
    foreach inst [$::block getInsts] {
        if {[is_scan_flop $inst]} {
            lappend flops $inst
        }
    }
    set fabric {}
    set core {}
    foreach inst $flops {
        set clock [clock_port [$inst findITerm CLK]]
        switch $clock {
            hclk { lappend fabric $inst }
            clk { lappend core $inst }
            default { error "[plain_name $inst] is clocked by $clock" }
        }
    }
    set order [concat [strip_order $fabric] [strip_order $core]]
    set total [llength $order]
    set chains {}
    set start 0
    for {set chain 0} {$chain < $::scan_chains} {incr chain} {
        set end [expr {($chain + 1) * $total / $::scan_chains}]
        lappend chains [lrange $order $start [expr {$end - 1}]]
        set start $end
    }
    puts "scan: $total flops, [llength $fabric] on hclk, in $::scan_chains chains of [llength [lindex $chains 0]] to [llength [lindex $chains end]]"

    set list [open $::env(FLOW_SCAN_CHAINS) w]
    puts $list "# chain position kind name clock"
    puts $list "# Flops and latches in shift order from scan_in to scan_out. Every flop passes its inverted"
    puts $list "# state (QN) to the next scan input, the lockup latch passes its input unchanged."
    set latches 0
    for {set chain 0} {$chain < $::scan_chains} {incr chain} {
        set members [lindex $chains $chain]

        # A chain of clk flops alone runs towards its scan output pin
        set out_pin [[lindex [[$::block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox]
        set distance {}
        foreach inst [list [lindex $members 0] [lindex $members end]] {
            lassign [centre $inst] x y
            lappend distance [expr {abs($x - [$out_pin xMin]) + abs($y - [$out_pin yMin])}]
        }
        if {[lindex $distance 0] < [lindex $distance 1] &&
            [clock_port [[lindex $members 0] findITerm CLK]] eq "clk"} {
            set members [lreverse $members]
        }

        # A synchroniser's first stage may not end a chain: it swaps places with the flop before it.
        set last [expr {[llength $members] - 1}]
        for {set at $last} {$at > 0 && [regexp $::scan_sync_first_stage [plain_name [lindex $members $at]]]} {incr at -1} {}
        if {$at != $last} {
            set first_stage [lindex $members $last]
            set members [lreplace $members $last $last [lindex $members $at]]
            set members [lreplace $members $at $at $first_stage]
        }
        if {[regexp $::scan_sync_first_stage [plain_name [lindex $members end]]]} {
            error "chain $chain can only end on a synchroniser's first stage"
        }

        set position 0
        puts $list "$chain $position port scan_in\[$chain\] -"

        # The input enters the chain only while scan_en is high, so in func and mbist the flop
        # that starts the chain is no port register of scan_in either
        set enable [net_of_port scan_en]
        $enable setDoNotTouch 0
        set gate [new_cell $::scan_gate "scan_in_gate_$chain" [centre [lindex $members 0]]]
        set previous_net [new_net "scan_in_gated_$chain"]
        [$gate findITerm A] connect [net_of_port "scan_in\[$chain\]"]
        [$gate findITerm B] connect $enable
        [$gate findITerm Y] connect $previous_net
        set previous_clock ""
        foreach inst $members {
            set clock [clock_port [$inst findITerm CLK]]
            if {$previous_clock eq "hclk" && $clock eq "clk"} {
                set latch [new_cell $::scan_lockup "scan_lockup_$chain" [centre $inst]]
                set latched [new_net "scan_lockup_${chain}_q"]
                [$latch findITerm CLK] connect $previous_clock_net
                [$latch findITerm D] connect $previous_net
                [$latch findITerm Q] connect $latched
                set previous_net $latched
                puts $list "$chain [incr position] latch scan_lockup_$chain hclk"
                incr latches
            } elseif {$previous_clock eq "clk" && $clock eq "hclk"} {
                error "chain $chain passes from clk to hclk"
            }
            [$inst findITerm SI] connect $previous_net
            puts $list "$chain [incr position] flop [plain_name $inst] $clock"
            set previous_net [[$inst findITerm QN] getNet]
            set previous_clock $clock
            set previous_clock_net [[$inst findITerm CLK] getNet]
        }

        # The scan output is tied low in the netlist until now
        set out [net_of_port "scan_out\[$chain\]"]
        foreach iterm [$out getITerms] {
            set tie [$iterm getInst]
            if {![string match TIE* [[$tie getMaster] getName]]} {
                error "scan_out\[$chain\] is driven by [plain_name $tie]"
            }
            $iterm disconnect
            odb::dbInst_destroy $tie
        }

        # The output passes the chain only while scan_en is high. In func and mbist it then stays
        # low, as in the RTL, and the flop that ends the chain does not become a port register,
        # whose clock arrival would count against the port skew.
        set gate [new_cell $::scan_gate "scan_out_gate_$chain" [centre [lindex $members end]]]
        [$gate findITerm A] connect $previous_net
        set enable [net_of_port scan_en]
        $enable setDoNotTouch 0
        [$gate findITerm B] connect $enable
        [$gate findITerm Y] connect $out
        puts $list "$chain [incr position] port scan_out\[$chain\] -"
    }
    close $list
    puts "scan: $latches lockup latches"
}

# scan_en tree: loads are split into clusters of nearby pins, each behind a buffer at its centre,
# and the buffers are clustered again until one level has few enough to hang on the port.
proc clusters {items} {
    if {[llength $items] <= $::scan_enable_fanout} {
        return [list $items]
    }
    set xs [lmap item $items { lindex $item 0 }]
    set ys [lmap item $items { lindex $item 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $items]
    set half [expr {[llength $sorted] / 2}]
    concat [clusters [lrange $sorted 0 [expr {$half - 1}]]] [clusters [lrange $sorted $half end]]
}

proc build_enable_tree {} {
    set root [net_of_port scan_en]
    $root setDoNotTouch 0
    set items {}
    foreach iterm [$root getITerms] {
        lassign [centre [$iterm getInst]] x y
        lappend items [list $x $y $iterm]
        $iterm disconnect
    }
    set level 0
    while {[llength $items] > $::scan_enable_fanout} {
        set next {}
        set index 0
        foreach group [clusters $items] {
            set x [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 0 }]] / [llength $group]}]
            set y [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / [llength $group]}]
            set buffer [new_cell $::scan_buffer "scan_en_buffer_${level}_$index" [list $x $y]]
            set net [new_net "scan_en_${level}_$index"]
            [$buffer findITerm Y] connect $net
            foreach item $group {
                [lindex $item 2] connect $net
            }
            lappend next [list $x $y [$buffer findITerm A]]
            incr index
        }
        puts "scan: scan_en level $level, $index buffers"
        set items $next
        incr level
    }
    foreach item $items {
        [lindex $item 2] connect $root
    }
}

switch $::env(FLOW_STEP) {
    swap {
        swap_flops
    }
    stitch {
        stitch_chains
        build_enable_tree
    }
}
global_connect

write_stage
