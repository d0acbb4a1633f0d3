# Abstract LEF of the routed lane for the chip
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $flow_threads

read_db $::env(FLOW_INPUT)

# Every layer that the lane uses is blocked over the whole block, pins included. The chip routes
# no signal across the lane and joins the M9 supply pins on their own straps.
write_abstract_lef -bloat_occupied_layers $::env(FLOW_VIEW)
