# The constraints of one mode as the timer reads them, written out for comparison
set platform $::env(PLATFORM_DIR)
foreach vt {RVT LVT SLVT} {
    foreach file [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*] {
        read_liberty $file
    }
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram7_128x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_verilog $::env(FLOW_NETLIST)
link_design $::env(FLOW_TOP)
read_sdc $::env(FLOW_SDC)
write_sdc -no_timestamp $::env(FLOW_SDC_OUT)
