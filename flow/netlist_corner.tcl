# The hand-off netlist with its SPEF at one corner, in a session that loads no other corner
source [file join [file dirname [info script]] corner.tcl]
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $flow_vt {
    read_lef $platform/lef/asap7sc7p5t_28_[dict get {RVT R LVT L SLVT SL} $vt]_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram7_128x64} {
    read_lef $platform/lef/$macro.lef
}
read_verilog $::env(FLOW_HANDOFF)/$::env(FLOW_TOP).sim.v
link_design $::env(FLOW_TOP)
read_spef $::env(FLOW_HANDOFF)/$::env(FLOW_TOP)_$corner.spef
