# Final views of the routed lane: database, DEF, netlist and parasitics
source [file join [file dirname [info script]] setup.tcl]

set final $::env(FLOW_FINAL)
file mkdir $final
set top $::env(FLOW_TOP)

# The database and DEF go out before extraction, which drops the router's patches
write_db $::env(FLOW_OUTPUT).odb
write_def $final/$top.def

# The netlist leaves out taps, fillers and decaps, which have no logic
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $final/$top.v

# ASAP7 has one set of extraction rules, so one SPEF serves both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final/$top.spef
