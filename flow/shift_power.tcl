# Power of scan shift at TT on the final netlist and its SPEF
#
# In shift, scan_en opens every clock gate, the macros' own gates included, and random patterns
# move through all 16 chains, so every scan flop's output changes in half the shift cycles. The
# request flops of the collars are chain members, so the macros see random enables, addresses and
# data at every edge. Both clocks run at the shift period of the mode's constraints. The other
# inputs hold still, and the resets are high.
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $flow_threads

set platform $::env(PLATFORM_DIR)
set libs $platform/lib/NLDM
define_corners tt
foreach vt $flow_vt {
    foreach group {AO INVBUF OA SIMPLE} date {211120 220122 211120 211120} {
        read_liberty $libs/asap7sc7p5t_${group}_${vt}_TT_nldm_${date}.lib.gz
    }
    read_liberty $libs/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram7_128x64} {
    read_liberty $libs/$macro.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $flow_vt {
    read_lef $platform/lef/asap7sc7p5t_28_[dict get {RVT R LVT L SLVT SL} $vt]_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram7_128x64} {
    read_lef $platform/lef/$macro.lef
}
read_verilog $::env(FLOW_NETLIST)
link_design $::env(FLOW_TOP)
read_spef $::env(FLOW_SPEF)

set ::clock_tree_built 1
read_sdc constraints/$::env(FLOW_TOP).shift.sdc
set_propagated_clock [all_clocks]

# The SPEF must be this layout's. Nets that the router left without wires (pins joined by
# abutment, unused outputs) carry none, but a SPEF of another layout leaves most drivers bare.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> bare]} {
    error "shift power: cannot read the parasitic annotation report: [string range $annotation 0 400]"
}
# The open outputs of the spare cells have no net, and are listed apart
# (pins of cells and input ports, one a line after the count)
if {![regexp {unannotated drivers\.?\s*\n(.*)$} $annotation -> listing]} {
    error "shift power: the annotation report lists no drivers after its count"
}
set spare_outputs 0
set others {}
foreach pin [regexp -all -inline -line {^\s+\S+\s*$} $listing] {
    set pin [string trim $pin]
    if {[string match spare_* $pin]} {
        incr spare_outputs
    } else {
        lappend others $pin
    }
}
if {$spare_outputs + [llength $others] != $bare} {
    error "shift power: the annotation report lists [expr {$spare_outputs + [llength $others]}] drivers, not $bare"
}
set bare [llength $others]
set nets [llength [get_nets *]]
puts "shift power: $bare of $nets nets' drivers have no parasitics ($spare_outputs open spare outputs aside)"
puts [lrange $others 0 40]
if {$bare > 0.01 * $nets} {
    error "shift power: $bare of $nets drivers have no parasitics in $::env(FLOW_SPEF)"
}

# Activity: random data in every chain (0.5 a cycle), or a pattern that changes every flop in
# every cycle (1.0, FLOW_SHIFT_ACTIVITY), inputs still except the scan inputs
set activity [expr {[info exists ::env(FLOW_SHIFT_ACTIVITY)] ? $::env(FLOW_SHIFT_ACTIVITY) : 0.5}]
set_power_activity -input -activity 0
set_power_activity -input_ports [get_ports scan_in*] -activity $activity -duty 0.5
set flops 0
foreach clock {clk hclk} {
    set outputs [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "direction == output"]
    set flops [expr {$flops + [llength [all_registers -clock $clock -edge_triggered]]}]
    set_power_activity -pins $outputs -activity $activity -duty 0.5 -clock $clock
}
if {$flops < 30000} {
    error "shift power: only $flops registers found on clk and hclk"
}

set report $::env(FLOW_SHIFT_POWER)
report_power -digits 6 > $report.full
set file [open $report.full]
set text [read $file]
close $file
set groups {}
foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $text -> internal switching leakage total]} {
        error "shift power: no $group line in the power report"
    }
    dict set groups $group [list $internal $switching $leakage $total]
}

set out [open $report w]
puts $out "# Scan shift power at TT, clk and hclk at the shift period, activity $activity on the outputs of $flops registers"
puts $out "# netlist $::env(FLOW_NETLIST), parasitics $::env(FLOW_SPEF)"
puts $out [format "%-14s %10s %10s %10s %10s" group "internal" "switching" "leakage" "total mW"]
dict for {group values} $groups {
    puts $out [format "%-14s %10.2f %10.2f %10.2f %10.2f" $group {*}[lmap value $values { expr {$value * 1000.0} }]]
}
close $out
puts [format "shift power: %.2f mW, of it macros %.2f mW" [expr {[lindex [dict get $groups Total] 3] * 1000}] \
    [expr {[lindex [dict get $groups Macro] 3] * 1000}]]
