# Liberty timing model of the routed lane at one corner, the only one of the session
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $flow_threads

set corner $::env(FLOW_CORNER)
define_corners $corner

set platform $::env(PLATFORM_DIR)
set libs $platform/lib/NLDM
set kit [dict get {ss SS ff FF} $corner]
foreach vt $flow_vt {
    foreach group {AO INVBUF OA SIMPLE} date {211120 220122 211120 211120} {
        read_liberty $libs/asap7sc7p5t_${group}_${vt}_${kit}_nldm_${date}.lib.gz
    }
    read_liberty $libs/asap7sc7p5t_SEQ_${vt}_${kit}_nldm_220123.lib
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram7_128x64} {
    read_liberty $libs/$macro.lib
}

read_db $::env(FLOW_INPUT)

# func constraints, copied without driving cells
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(FLOW_SPEF)

report_clock_latency -digits 1
write_timing_model -library_name $::env(FLOW_TOP)_$corner -corner $corner $::env(FLOW_VIEW)
