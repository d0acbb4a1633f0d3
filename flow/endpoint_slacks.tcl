# Slack at listed endpoints on the final database and its SPEF (FLOW_SPEF, which setup.tcl reads),
# for the correlation with sign-off. Each line of FLOW_ENDPOINTS is: side (max or min), corner,
# pin or port.
source [file join [file dirname [info script]] setup.tcl]

set endpoints [open $::env(FLOW_ENDPOINTS)]
set slacks [open $::env(FLOW_SLACKS) w]
puts $slacks "# side corner endpoint slack_ps startpoint"
while {[gets $endpoints line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
        continue
    }
    lassign $line side corner name
    set objects [get_pins -quiet $name]
    if {[llength $objects] == 0} {
        set objects [get_ports -quiet $name]
    }
    if {[llength $objects] != 1} {
        puts $slacks [list $side $corner $name missing]
        continue
    }
    set ends [find_timing_paths -to $objects -path_delay $side -scenes $corner \
        -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
        puts $slacks [list $side $corner $name untimed]
        continue
    }
    set end [lindex $ends 0]
    puts $slacks [list $side $corner $name [format %.2f [get_property $end slack]] \
        [get_full_name [get_property $end startpoint]]]
}
close $endpoints
close $slacks
