# Liberty timing model of the routed lane in one mode at one corner, the only ones of the session
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $flow_threads
source [file join [file dirname [info script]] corner.tcl]

read_db $::env(FLOW_INPUT)
read_spef $::env(FLOW_SPEF)

# The mode's stand-alone constraints, copied without driving cells
set rdo_lane_corner $corner
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

report_clock_latency -digits 1
write_timing_model -library_name $::env(FLOW_TOP)_$::env(FLOW_MODE)_$corner -corner $corner $::env(FLOW_VIEW)
