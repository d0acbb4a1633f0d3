# ECO on the routed lane: the port hold chains balanced again on extracted wires. The ECO's VT
# swaps (flow/eco.tcl) only move a chain toward hold, since the chains start all SLVT, so a chain
# that routing left hold-heavy stays so without this stage. Here a chain cell may go, or become
# another buffer of port_eco_cells, one change at a time and the one that raises the smaller of
# setup at SS and hold at FF most first. Taking out delay gains about two ps of setup at SS for each
# ps of hold lost at FF, and a BUFx2 made BUFx3 or BUFx6f gains 1 ps of setup for 0.2 to 0.5 of
# hold, so a hold-heavy chain's window widens as it is balanced.
#
# The changed cells are legalised with every other cell held in place, the fillers beside them are
# laid again, and only the nets of cells that moved or changed their width are routed again. A cell
# that grows may move a few um, which the trial on the old wires does not see, so the flow runs two
# rounds: the first (FLOW_PORT_ECO_GROW=1) may grow cells, the second, on the first's extracted
# wires, keeps every cell within its place, where two changes add up to the ps and pairs of them
# give finer steps.
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set db [ord::get_db]

# The cells of one input's chain, from its input buffer to its loads
proc chain_cells {name} {
    set block [ord::get_db_block]
    lassign [port_buffer_net $name] buffer net
    set cells {}
    while {1} {
        set loads [lsearch -all -inline -not [$net getITerms] "*NULL*"]
        set next {}
        foreach iterm $loads {
            if {[$iterm isInputSignal] && [string match port_delay_* [[$iterm getInst] getName]]} {
                lappend next [$iterm getInst]
            }
        }
        if {[llength $next] != 1} break
        set inst [lindex $next 0]
        lappend cells $inst
        set net [[$inst findITerm Y] getNet]
    }
    return $cells
}

# The value that a chain is balanced for: the smaller of setup at SS and hold at FF as sign-off is
# expected to read them
proc eco_value {setup hold} {
    lassign $::port_eco_signoff_offset setup_offset hold_offset
    expr {min($setup + $setup_offset, $hold + $hold_offset)}
}

proc held {object script} {
    set old [$object isDoNotTouch]
    $object setDoNotTouch 0
    uplevel 1 $script
    $object setDoNotTouch $old
}

# Taking a chain cell out: its loads move to its input net, and the cell and its output net go
proc bypass {inst} {
    set in [[$inst findITerm A] getNet]
    set out [[$inst findITerm Y] getNet]
    foreach iterm [$out getITerms] {
        if {[$iterm getInst] eq $inst} continue
        set load [$iterm getInst]
        held $load {
            held $out {
                held $in {
                    $iterm disconnect
                    $iterm connect $in
                }
            }
        }
    }
    foreach object [list $inst $in $out] {
        $object setDoNotTouch 0
    }
    [$inst findITerm A] disconnect
    [$inst findITerm Y] disconnect
    $in setDoNotTouch 1
    return [list $in $out]
}

# What taking a chain cell out would give, from the port's worst paths: the delay from the cell's
# input to the next pin on the path comes off both sides. The chain's wires are a few tenths of a
# ps, and the cell before it then drives a cell of the chain's own sizes, so the rest stays.
proc removal_trial {port inst setup hold} {
    set pin [get_full_name [get_pins [$inst getName]/A]]
    set result {}
    foreach side {max min} corner {ss ff} {
        set delay ""
        foreach end [find_timing_paths -from $port -path_delay $side -scenes $corner \
                -group_path_count 1 -endpoint_path_count 1] {
            set points [get_property $end points]
            for {set i 0} {$i < [llength $points] - 2} {incr i} {
                if {[get_full_name [get_property [lindex $points $i] pin]] eq $pin} {
                    set delay [expr {[get_property [lindex $points $i+2] arrival] - [get_property [lindex $points $i] arrival]}]
                }
            }
        }
        if {$delay eq ""} {
            error "port eco: $pin is on no worst $side path of [get_full_name $port]"
        }
        lappend result $delay
    }
    lassign $result late early
    list [expr {$setup + $late}] [expr {$hold - $early}]
}

proc resize {inst master} {
    held $inst {
        $inst swapMaster $master
    }
}

# The buffers that a chain cell may become
proc chain_masters {} {
    set masters {}
    foreach cell $::port_eco_cells {
        set master [[ord::get_db] findMaster $cell]
        if {$master eq "NULL"} {
            error "port eco: no cell $cell"
        }
        lappend masters $master
    }
    return $masters
}

switch $::env(FLOW_STEP) {
    find {
        source $flow_dir/port_delays.tcl
        set masters [chain_masters]
        set grow $::env(FLOW_PORT_ECO_GROW)
        set file [open $::env(FLOW_PORT_ECO) w]
        set edits 0
        foreach name [lmap port [get_ports $port_delay_inputs] { get_full_name $port }] {
            set port [get_ports $name]
            set setup [port_slack $port max]
            set hold [port_slack $port min]
            if {$setup eq "" || $hold eq ""} continue
            set cells [chain_cells $name]
            if {![llength $cells]} continue
            set value [eco_value $setup $hold]
            set before [format "%.1f / %.1f" $setup $hold]
            if {$value >= $port_eco_floor} continue
            set changes {}
            while {[llength $changes] < $port_eco_changes} {
                # Each single change, with what it gives to setup and hold
                set singles {}
                foreach inst $cells {
                    lassign [removal_trial $port $inst $setup $hold] trial_setup trial_hold
                    lappend singles [list [list remove $inst] [expr {$trial_setup - $setup}] [expr {$trial_hold - $hold}]]
                    set master [$inst getMaster]
                    foreach other $masters {
                        if {$other eq $master || (!$grow && [$other getWidth] > [$master getWidth])} continue
                        resize $inst $other
                        set trial_setup [port_slack $port max]
                        set trial_hold [port_slack $port min]
                        resize $inst $master
                        lappend singles [list [list master $inst $other] [expr {$trial_setup - $setup}] [expr {$trial_hold - $hold}]]
                    }
                }
                set best ""
                set best_value [expr {$value + 0.2}]
                foreach single $singles {
                    lassign $single move gain_setup gain_hold
                    set trial [eco_value [expr {$setup + $gain_setup}] [expr {$hold + $gain_hold}]]
                    if {$trial > $best_value} {
                        set best [list $move]
                        set best_value $trial
                    }
                }
                # Where cells keep their places, the changes of two cells add up to the ps, so
                # pairs of them give finer steps than one change alone
                if {!$grow} {
                    set count [llength $singles]
                    for {set i 0} {$i < $count} {incr i} {
                        lassign [lindex $singles $i] first first_setup first_hold
                        if {[lindex $first 0] ne "master"} continue
                        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
                            lassign [lindex $singles $j] second second_setup second_hold
                            if {[lindex $second 0] ne "master" || [lindex $second 1] eq [lindex $first 1]} continue
                            set trial [eco_value [expr {$setup + $first_setup + $second_setup}] \
                                [expr {$hold + $first_hold + $second_hold}]]
                            if {$trial > $best_value} {
                                set best [list $first $second]
                                set best_value $trial
                            }
                        }
                    }
                }
                if {$best eq ""} break
                set undo {}
                foreach move $best {
                    lassign $move kind inst other
                    if {$kind eq "remove"} {
                        lappend changes [list remove [$inst getName]]
                        set cells [lsearch -all -inline -not -exact $cells $inst]
                        lassign [bypass $inst] in out
                        odb::dbInst_destroy $inst
                        odb::dbNet_destroy $out
                    } else {
                        lappend undo [list $inst [$inst getMaster]]
                        resize $inst $other
                        lappend changes [list master [$inst getName] [$other getName]]
                    }
                }
                set trial_setup [port_slack $port max]
                set trial_hold [port_slack $port min]
                set trial [eco_value $trial_setup $trial_hold]
                if {[llength $best] > 1 && $trial <= $value} {
                    # A pair that did not add up as its parts did is taken back
                    foreach item $undo {
                        resize {*}$item
                    }
                    set changes [lrange $changes 0 end-2]
                    break
                }
                set setup $trial_setup
                set hold $trial_hold
                set value $trial
            }
            puts [format "port eco: %-24s %s to %.1f / %.1f ps in %d changes" $name $before $setup $hold [llength $changes]]
            foreach change $changes {
                puts $file $change
                incr edits
            }
        }
        close $file
        puts "port eco: $edits changes"
    }
    apply {
        set_routing_layers -signal $flow_signal_layers -clock $flow_clock_layers
        foreach {layer share} $route_layer_adjustment {
            set_global_routing_layer_adjustment $layer $share
        }
        set reports $::env(FLOW_REPORTS)
        file mkdir $reports
        global_route -start_incremental

        set places_before {}
        foreach inst [$block getInsts] {
            dict set places_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        }
        set masters [chain_masters]
        set touched {}
        set changed {}
        set file [open $::env(FLOW_PORT_ECO)]
        set edits 0
        while {[gets $file line] >= 0} {
            lassign $line kind name master_name
            set inst [$block findInst $name]
            if {$inst eq "NULL" || ![string match port_delay_* $name]} {
                error "port eco: no chain cell $name"
            }
            switch $kind {
                remove {
                    lassign [bypass $inst] in out
                    lappend touched $in
                    set changed [lsearch -all -inline -not -exact $changed $inst]
                    odb::dbInst_destroy $inst
                    odb::dbNet_destroy $out
                }
                master {
                    set master [$db findMaster $master_name]
                    if {[lsearch -exact $masters $master] < 0} {
                        error "port eco: $master_name is no chain cell"
                    }
                    resize $inst $master
                    lappend changed $inst
                }
                default {
                    error "port eco: can't read '$line'"
                }
            }
            incr edits
        }
        close $file
        set changed [lsort -unique $changed]

        # The changed cells are legalised with every other cell held where it stands, once the
        # fillers within a few rows of them are gone
        set reach [ord::microns_to_dbu $port_eco_fill_reach]
        set boxes {}
        foreach inst $changed {
            set box [$inst getBBox]
            lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
        }
        set fillers 0
        set held {}
        foreach inst [$block getInsts] {
            if {[lsearch -exact $changed $inst] >= 0} continue
            if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
                set box [$inst getBBox]
                foreach area $boxes {
                    lassign $area x0 y0 x1 y1
                    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                        odb::dbInst_destroy $inst
                        incr fillers
                        break
                    }
                }
                continue
            }
            lappend held [list $inst [$inst getPlacementStatus]]
            $inst setPlacementStatus LOCKED
        }
        detailed_placement
        foreach item $held {
            lassign $item inst status
            $inst setPlacementStatus $status
        }
        filler_placement $fill_cells
        global_connect
        check_placement

        # Only the changed cells moved or changed their master
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {![dict exists $places_before $name] || [lsearch -exact $changed $inst] >= 0
                || [[$inst getMaster] getType] eq "CORE_SPACER"} continue
            if {[dict get $places_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
                error "port eco: $name moved or changed"
            }
        }
        # A cell that moved or changed its width has its pins elsewhere; one that only took
        # another VT has the same pins
        foreach inst $changed {
            lassign [dict get $places_before [$inst getName]] master_name location
            if {[$inst getLocation] ne $location
                || [[$db findMaster $master_name] getWidth] != [[$inst getMaster] getWidth]} {
                lappend touched [[$inst findITerm A] getNet] [[$inst findITerm Y] getNet]
            }
        }

        # Every touched net is routed again from nothing
        set touched [lsort -unique $touched]
        file delete $reports/drc.rpt
        if {[llength $touched]} {
            foreach net $touched {
                if {[$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
            }
            global_route -end_incremental -congestion_report_file $reports/congestion.rpt
            detailed_route -output_drc $reports/drc.rpt -droute_end_iter $route_end_iteration -verbose 1
        }
        set markers 0
        if {[file exists $reports/drc.rpt]} {
            set drc [open $reports/drc.rpt]
            set markers [regexp -all -line {^\s*violation type:} [read $drc]]
            close $drc
        }
        puts "router DRC markers: $markers"
        if {$markers > 0} {
            error "port eco: the router left $markers DRC markers, see $reports/drc.rpt"
        }
        check_antennas -report_file $reports/antenna.rpt
        puts "port eco: $edits changes, [llength $changed] cells changed, $fillers fillers laid again, [llength $touched] nets routed again"
        write_stage
    }
}
