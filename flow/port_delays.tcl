# Hold delays beside the input pins
#
# An input's hold at the fast corner must be met by delay between its pin and its flop, and that
# delay costs setup at the slow corner. RVT buffers, which hold repair strings in, take 2.3 ps at
# SS for each ps at FF, LVT buffers 2.1 and SLVT buffers 2.0. At the md_ inputs, whose budget
# leaves 261 ps of the period, that difference decides whether the pins can take the chip's clock
# tolerance at all. Each budgeted input whose hold falls short gets a chain of SLVT buffers behind
# its input buffer, which becomes SLVT too, sized so that its setup at SS, less a bias, and its
# hold at FF are equal, or its hold reaches the cap. BUFx4 make up the chain and BUFx2, a third
# faster, set its last few ps. Extraction moves the two sides by up to 10 ps from the placement's
# estimate, so the chains leave setup in hand, and the ECO turns as many chain cells into LVT as
# balance the two sides on the extracted layout. Each such swap gives about 1 ps of hold for 4 ps
# of setup, and the cells keep their size and pins, so no wire moves.

proc port_slack {port side} {
    set corner [expr {$side eq "max" ? "ss" : "ff"}]
    set slack ""
    foreach end [find_timing_paths -from $port -path_delay $side -scenes $corner \
            -group_path_count 1 -endpoint_path_count 1] {
        set value [get_property $end slack]
        if {$slack eq "" || $value < $slack} {
            set slack $value
        }
    }
    return $slack
}

# The input buffer at the pin and the net that it drives. Setup repair at placement may have put
# an inverter pair in the buffer's place, and the inverter at the pin serves as well, since a
# chain of buffers behind it keeps its polarity.
proc port_buffer_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set loads [lsearch -all -inline -not [[$bterm getNet] getITerms] "*NULL*"]
    if {[llength $loads] != 1} {
        error "port delays: $name drives [llength $loads] pins, not one input buffer"
    }
    set buffer [[lindex $loads 0] getInst]
    if {![regexp {^(BUF|INV)} [[$buffer getMaster] getName]]} {
        error "port delays: $name drives [$buffer getName] ([[$buffer getMaster] getName]), not an input buffer"
    }
    return [list $buffer [[$buffer findITerm Y] getNet]]
}

# Halfway from the input buffer to the loads that it serves, so that the chains of inputs whose
# flops stand far in do not crowd the pins
proc chain_place {buffer net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    lassign [$buffer getLocation] x y
    set x [expr {($x + [tcl::mathop::+ {*}$xs] / double([llength $xs])) / 2}]
    set y [expr {($y + [tcl::mathop::+ {*}$ys] / double([llength $ys])) / 2}]
    list [ord::dbu_to_microns [expr {int($x)}]] [ord::dbu_to_microns [expr {int($y)}]]
}

# What a chain is aimed at: the smaller of setup less the bias and hold up to the cap
proc chain_value {setup hold} {
    upvar #0 port_delay_setup_bias bias port_delay_hold_cap cap
    expr {min($setup - $bias, min($hold, $cap))}
}

# The best change to one chain: main and fine buffers to add, main buffers to turn into fine ones
# (fine into main where negative), and the value that it should reach
proc chain_move {setup hold mains fines first} {
    upvar #0 port_delay_main main port_delay_fine fine
    lassign $main - main_gain main_cost
    lassign $fine - fine_gain fine_cost
    set best [list 0 0 0 [chain_value $setup $hold]]
    set moves {}
    if {$first} {
        # As many main buffers as raise the value
        set count 0
        while {[chain_value [expr {$setup - ($count + 1) * $main_cost}] [expr {$hold + ($count + 1) * $main_gain}]]
               > [chain_value [expr {$setup - $count * $main_cost}] [expr {$hold + $count * $main_gain}]]} {
            incr count
        }
        lappend moves [list $count 0 0]
    } else {
        # A new buffer and a few swaps together make steps of 1 to 3 ps of hold
        foreach add_main {0 1} {
            foreach add_fine {0 1} {
                for {set swaps [expr {-min($fines, 3)}]} {$swaps <= min($mains, 3)} {incr swaps} {
                    lappend moves [list $add_main $add_fine $swaps]
                }
            }
        }
    }
    foreach move $moves {
        lassign $move add_main add_fine swaps
        set gain [expr {$add_main * $main_gain + $add_fine * $fine_gain - $swaps * ($main_gain - $fine_gain)}]
        set cost [expr {$add_main * $main_cost + $add_fine * $fine_cost - $swaps * ($main_cost - $fine_cost)}]
        set value [chain_value [expr {$setup - $cost}] [expr {$hold + $gain}]]
        if {$value > [lindex $best 3] + 0.5} {
            set best [list $add_main $add_fine $swaps $value]
        }
    }
    return $best
}

# The pin flops of inputs whose window is tight take the flop with the least setup at SS plus
# twice its hold at FF, since each ps of hold costs two of setup in the chain
proc resize_pin_flops {ports cell} {
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} {
        error "port delays: no cell $cell"
    }
    set count 0
    foreach name $ports {
        lassign [port_buffer_net $name] buffer net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![[$inst getMaster] isSequential]} {
                error "port delays: $name reaches [$inst getName] ([[$inst getMaster] getName]) before any flop"
            }
            $inst swapMaster $master
            $inst setDoNotTouch 1
            incr count
        }
    }
    puts "port delays: $count pin flops are now $cell"
}

proc place_port_delays {ports} {
    upvar #0 port_delay_main main port_delay_fine fine
    set main_cell [lindex $main 0]
    set fine_cell [lindex $fine 0]

    # Inputs that reach no register (haddr[1:0] of word transfers) need no delay
    set timed {}
    foreach name $ports {
        if {[port_slack [get_ports $name] min] eq ""} {
            puts "port delays: $name reaches no register"
        } else {
            lappend timed $name
        }
    }
    set ports $timed
    set block [ord::get_db_block]

    # The input buffers become SLVT of the same size, which costs less setup for their hold
    set db [ord::get_db]
    foreach name $ports {
        set buffer [lindex [port_buffer_net $name] 0]
        set master [[$buffer getMaster] getName]
        if {[regsub {_ASAP7_75t_(R|L)$} $master {_ASAP7_75t_SL} twin]} {
            $buffer swapMaster [$db findMaster $twin]
        }
    }

    set places {}
    set chains {}
    foreach name $ports {
        dict set chains $name {}
    }

    set total 0
    foreach round {1 2 3 4 5 6} {
        estimate_parasitics -placement
        set changes 0
        foreach name $ports {
            set port [get_ports $name]
            set setup [port_slack $port max]
            set hold [port_slack $port min]
            set cells [dict get $chains $name]
            set mains [llength [lsearch -all [lmap cell $cells { [[$block findInst $cell] getMaster] getName }] $main_cell]]
            set fines [expr {[llength $cells] - $mains}]
            lassign [chain_move $setup $hold $mains $fines [expr {$round == 1}]] add_main add_fine swaps
            if {!$add_main && !$add_fine && !$swaps} {
                continue
            }
            incr changes

            # Swaps turn main buffers of the chain into fine ones, or back when negative
            foreach {from to} [list $main_cell $fine_cell $fine_cell $main_cell] count [list $swaps [expr {-$swaps}]] {
                foreach cell $cells {
                    if {$count <= 0} break
                    if {[[[$block findInst $cell] getMaster] getName] eq $from} {
                        replace_cell [get_cells $cell] $to
                        incr count -1
                    }
                }
            }
            lassign [port_buffer_net $name] buffer net
            if {![dict exists $places $name]} {
                dict set places $name [chain_place $buffer $net]
            }
            set label [string map {[ _ ] {}} $name]
            foreach {cell count} [list $main_cell $add_main $fine_cell $add_fine] {
                for {} {$count > 0} {incr count -1} {
                    set number [llength [dict get $chains $name]]
                    while {[$block findInst port_delay_${label}_$number] ne "NULL"} {
                        incr number
                    }
                    set inst [insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] \
                        -location [dict get $places $name] \
                        -buffer_name port_delay_${label}_$number -net_name port_delay_${label}_$number]
                    lappend cells [get_full_name $inst]
                    incr total
                }
            }
            dict set chains $name $cells
        }
        puts "port delays: round $round changed $changes chains"
        if {!$changes} break
    }

    estimate_parasitics -placement
    foreach name $ports {
        set port [get_ports $name]
        set cells [dict get $chains $name]
        set kinds [lmap cell $cells { [[$block findInst $cell] getMaster] getName }]
        puts [format "port delays: %-24s %d %s and %d %s, setup at ss %6.1f ps, hold at ff %6.1f ps" $name \
            [llength [lsearch -all $kinds $main_cell]] $main_cell [llength [lsearch -all $kinds $fine_cell]] $fine_cell \
            [port_slack $port max] [port_slack $port min]]
    }

    # Repair must neither resize nor remove a chain or its input buffer, nor string its own hold
    # buffers into it: its RVT and LVT buffers cost more setup for the same hold. Inputs without a
    # chain stay with repair, which mends their hold branch by branch.
    set count 0
    foreach name $ports {
        set cells [dict get $chains $name]
        if {![llength $cells]} continue
        lassign [port_buffer_net $name] buffer net
        $buffer setDoNotTouch 1
        [[$block findBTerm $name] getNet] setDoNotTouch 1
        $net setDoNotTouch 1
        foreach cell $cells {
            set inst [$block findInst $cell]
            $inst setDoNotTouch 1
            [[$inst findITerm Y] getNet] setDoNotTouch 1
            incr count
        }
    }
    puts "port delays: $count buffers at [llength $ports] inputs"
    return $chains
}

# On the extracted layout: swap chain cells between SLVT and LVT, one at a time and the one that
# helps most first, while that raises the smaller of setup at SS and hold at FF. SLVT to LVT gives
# hold for setup, LVT to SLVT the other way round. Only the sizes of port_delay_swap_gain take
# part; the routed lane's chain ECO (flow/port_eco.tcl) may have left others.
proc tune_port_delays {ports} {
    upvar #0 port_delay_swap_gain gains
    lassign $::port_delay_signoff_offset setup_offset hold_offset
    set db [ord::get_db]
    set block [ord::get_db_block]
    set chains {}
    foreach inst [$block getInsts] {
        if {[regexp {^port_delay_} [$inst getName]]} {
            lappend chains $inst
        }
    }
    set swaps 0
    foreach name $ports {
        set label [string map {[ _ ] {}} $name]
        set cells {}
        foreach inst $chains {
            if {[string match port_delay_${label}_* [$inst getName]]
                && [regexp {^(BUFx\d+f?)_ASAP7_75t_(SL|L)$} [[$inst getMaster] getName] -> size vt]
                && [dict exists $gains $size]} {
                lappend cells [list $inst $size $vt]
            }
        }
        if {![llength $cells]} continue
        set port [get_ports $name]
        set setup [port_slack $port max]
        set hold [port_slack $port min]
        set before [format "%.1f / %.1f" $setup $hold]
        set count 0
        while {[llength $cells]} {
            set best ""
            set best_value [expr {min($setup + $setup_offset, $hold + $hold_offset) + 0.3}]
            foreach item $cells {
                lassign $item inst size vt
                lassign [dict get $gains $size] setup_gain hold_loss
                set sign [expr {$vt eq "L" ? 1 : -1}]
                set value [expr {min($setup + $setup_offset + $sign * $setup_gain, $hold + $hold_offset - $sign * $hold_loss)}]
                if {$value > $best_value} {
                    set best $item
                    set best_value $value
                }
            }
            if {$best eq ""} break
            lassign $best inst size vt
            set cells [lsearch -all -inline -not -exact $cells $best]
            $inst setDoNotTouch 0
            $inst swapMaster [$db findMaster ${size}_ASAP7_75t_[expr {$vt eq "L" ? "SL" : "L"}]]
            $inst setDoNotTouch 1
            set setup [port_slack $port max]
            set hold [port_slack $port min]
            incr count
        }
        if {$count} {
            puts [format "port delays: %-24s %d chain cells swapped, setup / hold %s to %.1f / %.1f ps" \
                $name $count $before $setup $hold]
            incr swaps $count
        }
    }
    puts "port delays: $swaps chain cells swapped"
}
