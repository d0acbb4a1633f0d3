# Clock arrivals that the port budgets of one mode count from, at one corner in a session of its
# own, measured as sign-off measures them: in OpenROAD, parasitics first, then the mode's
# constraints with sign-off's helper
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $flow_threads
source [file join [file dirname [info script]] netlist_corner.tcl]

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Rising clock arrival at a pin: {early late}
proc arrival {pin} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        error "no rising clock arrival at [get_full_name $pin]: $text"
    }
    list $early $late
}

# The register nearest each clock's mean arrival, which the helper gives the port budgets
set out [open $::env(FLOW_ARRIVALS) w]
puts $out "# clock corner mean early late reference"
foreach clock {clk hclk} {
    set words [at_mean_arrival $clock]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
        error "$clock: no reference register ($words), so the tree is not seen as built"
    }
    set pin [lindex $words $at+1]
    lassign [arrival $pin] early late
    set mean [mean_clock_arrival $clock]
    set line [format "%s %s %.3f %.3f %.3f %s" $clock $corner $mean $early $late \
        [string map {\\ {}} [get_full_name $pin]]]
    puts $out $line
    puts "clock arrivals: $line"
}
close $out

# The same session's slack at the sample ports, which the read-back compares with the views
if {[info exists ::env(FLOW_PORT_SLACKS)]} {
    source [file join [file dirname [info script]] port_slacks.tcl]
    write_port_slacks $::env(FLOW_MODE) $::env(FLOW_PORT_SLACKS)
}
