# The worst port paths of each port group in full, at one corner and mode in a session of its own,
# read as sign-off reads them: the hand-off netlist with its SPEF, then the mode's constraints
# with sign-off's helper. With each path it writes the clock arrival of the register that the
# budgets count from and of the capture or launch register, so that a port path's slack can be
# split into budget, clock offset, derates, wire and cells.
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $flow_threads
source [file join [file dirname [info script]] netlist_corner.tcl]

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set groups {
    res_inputs   {in  {res_valid res_last res_data[*]}}
    res_ready    {out {res_ready}}
    coef_ready   {in  {coef_ready}}
    coef_outputs {out {coef_valid coef_last coef_data[*]}}
    md_inputs    {in  {md_threshold[*] md_threshold_block[*]}}
    md_outputs   {out {md_valid md_no_winner md_block[*] md_candidate[*] md_type[*] md_cost[*]}}
    ahb_inputs   {in  {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready}}
    ahb_outputs  {out {hrdata[*] hreadyout hresp irq}}
}

proc arrival {pin} {
    with_output_to_variable text [list report_arrival -digits 2 $pin]
    if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        error "no rising clock arrival at [get_full_name $pin]: $text"
    }
    list $early $late
}

set out [open $::env(FLOW_PORT_PATHS) w]
puts $out "# Port paths, mode $::env(FLOW_MODE), corner $corner, hand-off netlist and SPEF"
foreach clock {clk hclk} {
    set words [at_mean_arrival $clock]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
        error "$clock: no reference register ($words)"
    }
    set pin [lindex $words $at+1]
    puts $out [format "reference %s %s early:late %s mean %.2f" $clock \
        [string map {\\ {}} [get_full_name $pin]] [join [arrival $pin] :] [mean_clock_arrival $clock]]
}

set count [expr {[info exists ::env(FLOW_PATH_COUNT)] ? $::env(FLOW_PATH_COUNT) : 3}]
foreach {group spec} $groups {
    lassign $spec direction names
    set ports [get_ports $names]
    set from [expr {$direction eq "in" ? "-from" : "-to"}]
    foreach side {max min} {
        set ends [find_timing_paths $from $ports -path_delay $side -group_path_count 100000 -endpoint_path_count 1]
        if {![llength $ends]} {
            puts $out "group $group $side: no path"
            continue
        }
        set slacks [lsort -real [lmap end $ends { get_property $end slack }]]
        puts $out [format "group %s %s: %d paths, worst %.2f, median %.2f" $group $side [llength $slacks] \
            [lindex $slacks 0] [lindex $slacks [expr {[llength $slacks] / 2}]]]

        # Each port's worst slack on one line
        set worst_of {}
        foreach end $ends {
            set port [get_full_name [expr {$direction eq "in" ? [get_property $end startpoint] : [$end pin]}]]
            set value [get_property $end slack]
            if {![dict exists $worst_of $port] || $value < [dict get $worst_of $port]} {
                dict set worst_of $port $value
            }
        }
        puts $out "ports $group $side: [join [lmap {port value} $worst_of { format %s=%.1f $port $value }]]"
        # The register at the other end of each of the worst paths, and its clock arrival. The
        # path ends are read out first, because a later search frees them.
        set ranked [lsort -real -index 0 [lmap end $ends { list [get_property $end slack] $end }]]
        set worst {}
        foreach item [lrange $ranked 0 [expr {$count - 1}]] {
            lassign $item slack end
            set start [get_property $end startpoint]
            set reg [expr {$direction eq "in" ? [$end pin] : $start}]
            lappend worst [list $slack [get_full_name $start] [get_full_name [$end pin]] [[$reg instance] find_pin CLK]]
        }
        foreach item $worst {
            lassign $item slack start end clock_pin
            set at [expr {$clock_pin eq "NULL" || $clock_pin eq "" ? "none" : [join [arrival $clock_pin] :]}]
            puts $out [format "  %.2f %s -> %s register clock early:late %s" $slack \
                [string map {\\ {}} $start] [string map {\\ {}} $end] $at]
        }
        set paths $::env(FLOW_PORT_PATHS).part
        report_checks $from $ports -path_delay $side -group_path_count $count -endpoint_path_count 1 \
            -format full_clock_expanded -fields {slew capacitance fanout input_pins} -digits 2 > $paths
        set part [open $paths]
        puts $out [read $part]
        close $part
        file delete $paths
    }
}
close $out
