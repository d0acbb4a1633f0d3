# Read-back of the hand-off views in a fresh session, and the slack at the sample ports: the abstract
# LEF and the Liberty model of one mode and corner inside a wrapper, or the lane's netlist with its
# SPEF, each with the mode's stand-alone constraints
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $flow_threads
source [file join [file dirname [info script]] port_slacks.tcl]

set mode $::env(FLOW_MODE)
set handoff $::env(FLOW_HANDOFF)
set top $::env(FLOW_TOP)

switch $::env(FLOW_VIEW) {
    model {
        set corner $::env(FLOW_CORNER)
        define_corners $corner
        read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
        read_lef $handoff/$top.lef
        read_liberty $handoff/${top}_${mode}_$corner.lib

        # A wrapper whose ports carry the model's pins under the same names, taken from the pin order
        set buses {}
        set file [open $handoff/$top.pin_order]
        foreach line [split [read $file] \n] {
            if {[regexp {^\s*(#|$)} $line]} continue
            lassign $line edge index port direction
            regexp {^(\w+)(?:\[(\d+)\])?$} $port -> name bit
            dict set buses $name direction $direction
            if {$bit ne "" && (![dict exists $buses $name msb] || $bit > [dict get $buses $name msb])} {
                dict set buses $name msb $bit
            }
        }
        close $file
        set wrapper $::env(FLOW_WORK)/${top}_wrapper.v
        set file [open $wrapper w]
        puts $file "module ${top}_wrapper ([join [dict keys $buses] {, }]);"
        dict for {name fields} $buses {
            set range [expr {[dict exists $fields msb] ? "\[[dict get $fields msb]:0\] " : ""}]
            puts $file "  [dict get $fields direction] $range$name;"
        }
        puts $file "  $top lane ([join [lmap name [dict keys $buses] { string cat ".$name" "($name)" }] {, }]);"
        puts $file "endmodule"
        close $file
        read_verilog $wrapper
        link_design ${top}_wrapper

        # The model's setup and hold checks carry the lane's derates, and its clock-to-output arcs
        # take the session's, as the chip's would
        set rdo_lane_corner $corner
        read_sdc $::env(FLOW_SDC)
        set_propagated_clock [all_clocks]
    }
    netlist {
        source [file join [file dirname [info script]] netlist_corner.tcl]
        set rdo_lane_corner $corner
        read_sdc $::env(FLOW_SDC)
        set_propagated_clock [all_clocks]
    }
}

write_port_slacks $mode $::env(FLOW_PORT_SLACKS)

# The netlist once more with the port drivers of the hand-off constraints, for comparison with the
# flow's own session
if {[info exists ::env(FLOW_PORT_SLACKS_DRIVEN)]} {
    set file [open $handoff/$top.$mode.sdc]
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*set_driving_cell } $line]} {
            eval $line
        }
    }
    close $file
    write_port_slacks $mode $::env(FLOW_PORT_SLACKS_DRIVEN)
}
