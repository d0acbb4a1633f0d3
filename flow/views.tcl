# Netlists of the routed lane for the hand-off
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $flow_threads

read_db $::env(FLOW_INPUT)
set handoff $::env(FLOW_HANDOFF)
set top $::env(FLOW_TOP)

# Every instance with its supply pins, for the chip's LVS and power views
write_verilog -include_pwr_gnd $handoff/$top.v

# Logic only: taps, fillers and decaps have no function and no simulation model
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $handoff/$top.sim.v
