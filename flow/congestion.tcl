# Congestion of a trial global route on the placed design. Nothing is written back.
source [file join [file dirname [info script]] setup.tcl]

set_routing_layers -signal $flow_signal_layers -clock $flow_clock_layers
set reports $::env(FLOW_REPORTS)
global_route -allow_congestion -congestion_iterations 30 \
    -congestion_report_file $reports/congestion.rpt -verbose
