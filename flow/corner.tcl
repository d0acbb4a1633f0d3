# Libraries of one corner, for a session that loads no other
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
