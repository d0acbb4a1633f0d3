# Global routing and repair on its wires, fillers, then detailed routing
source [file join [file dirname [info script]] setup.tcl]

set_routing_layers -signal $flow_signal_layers -clock $flow_clock_layers
set reports $::env(FLOW_REPORTS)
file mkdir $reports

# The router writes a congestion report only when some gcell edge is over its adjusted capacity,
# and lists every such edge in it
proc check_overflow {report} {
    if {[file exists $report]} {
        set file [open $report]
        set edges [regexp -all -line {^violation type: .*congestion} [read $file]]
        close $file
        error "global route: $edges gcell edges over capacity, see $report"
    }
    puts "global route: no gcell edge over capacity"
}

switch $::env(FLOW_STEP) {
    global {
        foreach {layer share} $route_layer_adjustment {
            set_global_routing_layer_adjustment $layer $share
        }

        file delete $reports/congestion.rpt $reports/congestion_repaired.rpt
        global_route -congestion_iterations $route_congestion_iterations \
            -congestion_report_file $reports/congestion.rpt -verbose
        check_overflow $reports/congestion.rpt

        # Repair on the global routes' wires. The routes of the nets that repair touches are
        # updated at the end of the session.
        estimate_parasitics -global_routing
        global_route -start_incremental
        repair_design
        repair_timing -setup -setup_margin $repair_setup_margin
        repair_timing -hold -hold_margin $repair_hold_margin
        detailed_placement
        global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt
        check_overflow $reports/congestion_repaired.rpt
        check_placement

        # Fillers go in before detailed routing, so that the router's check covers them
        filler_placement $fill_cells
        global_connect
        check_placement
    }
    detail {
        detailed_route -output_drc $reports/drc.rpt -droute_end_iter $route_end_iteration -verbose 1
        set markers 0
        if {[file exists $reports/drc.rpt]} {
            set file [open $reports/drc.rpt]
            set markers [regexp -all -line {^\s*violation type:} [read $file]]
            close $file
        }
        puts "router DRC markers: $markers"
        set file [open $reports/drc_count.txt w]
        puts $file $markers
        close $file
        check_antennas -report_file $reports/antenna.rpt
    }
}

report_design_area
if {$::env(FLOW_STEP) eq "global"} {
    estimate_parasitics -global_routing
    puts [format "setup at ss: worst %.1f ps, total %.1f ps" [worst_slack -max -corner ss] [total_negative_slack -max -corner ss]]
    puts [format "hold at ff: worst %.1f ps, total %.1f ps" [worst_slack -min -corner ff] [total_negative_slack -min -corner ff]]
}

write_stage
