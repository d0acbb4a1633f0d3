# Abstract LEF of the routed lane: pins and size as the router left them, every used layer
# obstructed over the whole block. scripts/abstract_lef.py then cuts the pins out of the obstructions.
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $flow_threads

read_db $::env(FLOW_INPUT)
write_abstract_lef -bloat_occupied_layers $::env(FLOW_VIEW)
