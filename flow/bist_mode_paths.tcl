# Worst setup at SS and hold at FF of the paths that start at the BIST controller's bist_mode
# register, in one mode (FLOW_MODE, FLOW_SDC), on the final database and its SPEF. The lines go to
# FLOW_REPORT and the log: mode, check, corner, slack in ps, endpoints reached, worst endpoint.
source [file join [file dirname [info script]] setup.tcl]

set report [open $::env(FLOW_REPORT) w]
proc report_line {line} {
    puts $::report $line
    puts "bist mode paths: $line"
}

set mode_flops [get_cells -quiet {u_mbist.bist_mode*}]
if {[llength $mode_flops] != 1} {
    report_line "$::env(FLOW_MODE) error: [llength $mode_flops] cells match u_mbist.bist_mode*"
    close $report
    exit 1
}
puts $report "# mode check corner slack_ps endpoints worst_endpoint"

set untimed 0
foreach side {max min} corner {ss ff} check {setup hold} {
    set paths [find_timing_paths -from $mode_flops -path_delay $side -scenes $corner \
        -group_path_count 100000 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        report_line "$::env(FLOW_MODE) $check $corner untimed 0 -"
        incr untimed
        continue
    }
    set worst [lindex $paths 0]
    foreach path $paths {
        if {[get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    report_line [format "%s %s %s %.2f %d %s" $::env(FLOW_MODE) $check $corner \
        [get_property $worst slack] [llength $paths] [get_full_name [get_property $worst endpoint]]]
}
close $report
if {$untimed} {
    exit 1
}
