# Synthesis of the lane at the slow corner (SS, 0.63 V, 100 C)
set platform $::env(PLATFORM_DIR)
set libs $platform/lib/NLDM
set out $::env(SYNTH_OUT)
set_thread_count $::env(FLOW_THREADS)

# RVT first: it sets the units (ps, fF)
foreach vt $::env(SYNTH_VT) {
    set tag [dict get {RVT R LVT L SLVT SL} $vt]
    foreach group {AO INVBUF OA SIMPLE} date {211120 220122 211120 211120} {
        read_liberty $libs/asap7sc7p5t_${group}_${vt}_SS_nldm_${date}.lib.gz
    }
    read_liberty $libs/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_lef -library $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram7_128x64} {
    read_liberty $libs/$macro.lib
    read_lef -library $platform/lef/$macro.lef
}
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef

# Cells left to layout or barred by the platform, and flops without a scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# Every register of the text keeps its flop and its polarity, so that sign-off's checks and the
# equivalence checker pair them by name
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_SOURCES)

# The functional constraints, with scan_en free so that shift paths are built for time too. The
# BIST mode select names a flop output that only the netlist has, so it is free here already.
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
unset_case_analysis [get_ports scan_en]

# Clock gates stay as instantiated, enabled or not
set gates [get_cells -hierarchical -filter "ref_name =~ ICGx*"]
if {[llength $gates]} {
    set_dont_touch $gates
}

# The metal revision's tie cells stay, wired or not, so that a metal change can flip each bit
set revision [get_cells -hierarchical -filter "ref_name =~ TIE*"]
if {[llength $revision] != 16} {
    error "expected the 16 tie cells of the metal revision, found [llength $revision]"
}
set_dont_touch $revision

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages
report_results > $out/synth_results.txt
report_estimate -path_count 4 > $out/synth_estimate.txt
report_cell_usage > $out/synth_cells.txt
write_netlist $out/$::env(SYNTH_TOP).v
