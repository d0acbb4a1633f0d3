# Metal-only ECO on the final database: the patch's connections, then the router on the touched nets
source [file join [file dirname [info script]] setup.tcl]

set_routing_layers -signal $flow_signal_layers -clock $flow_clock_layers
set block [ord::get_db_block]
set reports $::env(FLOW_REPORTS)
file mkdir $reports

set cells_before [llength [$block getInsts]]
set places_before [lmap inst [$block getInsts] { list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] }]

foreach {layer share} $route_layer_adjustment {
    set_global_routing_layer_adjustment $layer $share
}
global_route -start_incremental

# Patch lines: revision BIT high|low, net NAME, connect INSTANCE PIN NET
set touched {}
proc touch {net} {
    if {$net ne "NULL" && [lsearch -exact $::touched $net] < 0} {
        lappend ::touched $net
    }
}

# Spares, the revision's tie cells and the tie nets are don't-touch. They are released for the
# edit and held again after it.
proc move_pin {iterm net} {
    set inst [$iterm getInst]
    set old [$iterm getNet]
    set held [list [$inst isDoNotTouch] [$net isDoNotTouch]]
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    if {$old ne "NULL"} {
        touch $old
        set old_held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_held
    }
    if {$net ne "NULL"} {
        $iterm connect $net
        touch $net
    }
    $inst setDoNotTouch [lindex $held 0]
    $net setDoNotTouch [lindex $held 1]
}

set file [open $::env(FLOW_ECO_PATCH)]
set edits 0
while {[gets $file line] >= 0} {
    set line [string trim [regsub {#.*} $line {}]]
    if {$line eq ""} {
        continue
    }
    switch [lindex $line 0] {
        revision {
            lassign $line kind bit level
            set high [$block findInst "u_regfile.g_revision\[$bit\].u_high"]
            set low [$block findInst "u_regfile.g_revision\[$bit\].u_low"]
            if {$high eq "NULL" || $low eq "NULL" || $level ni {high low}} {
                error "metal eco: can't apply '$line'"
            }
            set wanted [expr {$level eq "high" ? [$high findITerm H] : [$low findITerm L]}]
            set other [expr {$level eq "high" ? [$low findITerm L] : [$high findITerm H]}]
            set net [$other getNet]
            if {$net eq "NULL" || [llength [$net getITerms]] < 2} {
                error "metal eco: revision bit $bit is wired $level already"
            }
            set dangling [$wanted getNet]
            if {$dangling eq "NULL"} {
                error "metal eco: revision bit $bit's unwired cell has no net of its own"
            }
            move_pin $other $dangling
            move_pin $wanted $net
            if {$dangling ne "NULL" && [llength [$dangling getITerms]] == 1} {
                # The cell that was wired keeps a net of its own, as synthesis left the other
                puts "metal eco: [[$other getInst] getName] now drives [$dangling getName] alone"
            }
        }
        net {
            set name [lindex $line 1]
            if {[$block findNet $name] ne "NULL"} {
                error "metal eco: net $name exists"
            }
            odb::dbNet_create $block $name
        }
        connect {
            lassign $line kind inst_name pin net_name
            set inst [$block findInst $inst_name]
            set net [$block findNet $net_name]
            if {$inst eq "NULL" || $net eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
                error "metal eco: can't apply '$line'"
            }
            set iterm [$inst findITerm $pin]

            # Only spares change their outputs. Other cells may only have an input moved.
            if {![string match spare_* $inst_name] && [$iterm getIoType] ne "INPUT"} {
                error "metal eco: $inst_name/$pin is an output of a cell that is not a spare"
            }
            move_pin $iterm $net
        }
        default {
            error "metal eco: can't read patch line '$line'"
        }
    }
    incr edits
    puts "metal eco: $line"
}
close $file

# Each touched net keeps exactly one driver, an output pin or an input port
foreach net $touched {
    set drivers [llength [lsearch -all -inline [lmap iterm [$net getITerms] { $iterm getIoType }] OUTPUT]]
    incr drivers [llength [lsearch -all -inline [lmap bterm [$net getBTerms] { $bterm getIoType }] INPUT]]
    if {$drivers != 1} {
        error "metal eco: [$net getName] has $drivers drivers"
    }
}

# Every touched net is routed again from nothing
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
detailed_route -output_drc $reports/drc.rpt -droute_end_iter $route_end_iteration -verbose 1
set markers 0
if {[file exists $reports/drc.rpt]} {
    set drc [open $reports/drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $drc]]
    close $drc
}
puts "router DRC markers: $markers"
if {$markers > 0} {
    error "metal eco: the router left $markers DRC markers, see $reports/drc.rpt"
}
check_antennas -report_file $reports/antenna.rpt

# The base layers stay: the same cells, masters, places and orientations
set places_after [lmap inst [$block getInsts] { list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] }]
if {[lsort $places_before] ne [lsort $places_after]} {
    error "metal eco: a cell was added, removed, moved or resized"
}
puts "metal eco: $edits edits, [llength $touched] nets rerouted, $cells_before cells in place"

write_stage
