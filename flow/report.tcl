# Timing of one mode on a stage's database: setup at the slow corner, hold at the fast one
source [file join [file dirname [info script]] setup.tcl]

set mode $::env(FLOW_MODE)
set reports $::env(FLOW_REPORTS)

# Wires by the placement, the global routes, or the extracted SPEF of each corner, which
# setup.tcl reads around the constraints
set parasitics placement
if {[info exists ::env(FLOW_PARASITICS)]} {
    set parasitics $::env(FLOW_PARASITICS)
}
switch $parasitics {
    placement { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    extracted {}
    default { error "report: unknown parasitics $parasitics" }
}

set summary [format "%s setup at ss: worst %.1f ps, total %.1f ps\n%s hold at ff: worst %.1f ps, total %.1f ps" \
    $mode [worst_slack -max -corner ss] [total_negative_slack -max -corner ss] \
    $mode [worst_slack -min -corner ff] [total_negative_slack -min -corner ff]]
puts $summary
set file [open $reports/$mode.summary.txt w]
puts $file $summary
close $file

report_checks -path_delay max -scenes ss -group_path_count 40 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 1 > $reports/$mode.setup_ss.txt
report_checks -path_delay min -scenes ff -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 1 > $reports/$mode.hold_ff.txt
report_checks -path_delay max -scenes ss -group_path_count 2000 -endpoint_path_count 1 \
    -format end -slack_max 0 > $reports/$mode.setup_ends.txt

# Failing setup endpoints by the units they run between, with the worst path of each pair
proc unit_of {pin} {
    set name [string map {\\ {}} [get_full_name $pin]]
    if {[regexp {^(u_\w+)\.} $name -> unit]} {
        return $unit
    }
    return [lindex [split $name /] 0]
}

set worst {}
set count {}
foreach end [find_timing_paths -path_delay max -scenes ss -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set pair "[unit_of [get_property $end startpoint]] [unit_of [$end pin]]"
    dict incr count $pair
    if {![dict exists $worst $pair] || [get_property $end slack] < [get_property [dict get $worst $pair] slack]} {
        dict set worst $pair $end
    }
}
set file [open $reports/$mode.setup_units.txt w]
puts $file [format "%-22s %-22s %9s %9s  %s" from to endpoints "worst ps" "worst path"]
foreach pair [lsort -command {apply {{a b} {
        expr {[get_property [dict get $::worst $a] slack] < [get_property [dict get $::worst $b] slack] ? -1 : 1}}}} [dict keys $worst]] {
    set end [dict get $worst $pair]
    puts $file [format "%-22s %-22s %9d %9.1f  %s -> %s" {*}$pair [dict get $count $pair] [get_property $end slack] \
        [string map {\\ {}} [get_full_name [get_property $end startpoint]]] [string map {\\ {}} [get_full_name [$end pin]]]]
}
close $file

# The worst path of each pair in full
set file [open $reports/$mode.setup_unit_paths.txt w]
close $file
foreach pair [dict keys $worst] {
    set end [dict get $worst $pair]
    report_checks -from [get_property $end startpoint] -to [$end pin] -path_delay max -scenes ss \
        -fields {fanout capacitance slew} -digits 1 >> $reports/$mode.setup_unit_paths.txt
}

# Clock trees: latency and skew of each clock, and how far each macro's clock leads its request
# flops'
if {[info exists ::clock_tree_built]} {
    source $flow_dir/clocks.tcl
    set file [open $reports/$mode.clocks.txt w]
    foreach corner {ss ff} check {-setup -hold} {
        with_output_to_variable latency { report_clock_latency -scenes $corner -digits 1 }
        with_output_to_variable skew { report_clock_skew $check -scenes $corner -digits 1 }
        puts $file "Latency at $corner\n$latency\nSkew at $corner ($check)\n$skew"
    }
    puts $file [format "%-46s %12s %12s %12s %12s" macro "clock ss" "lead ss" "clock ff" "lead ff"]
    foreach inst [sram_macros] {
        lassign [macro_clock_lead $inst ss] slow_clock slow_flops slow_lead
        lassign [macro_clock_lead $inst ff] fast_clock fast_flops fast_lead
        puts $file [format "%-46s %12.1f %12.1f %12.1f %12.1f" [string map {\\ {}} [$inst getName]] \
            $slow_clock $slow_lead $fast_clock $fast_lead]
    }
    close $file
}
