# Netlist of a placed DEF, for the scan shift and reset simulations
# Usage: openroad -exit -no_init def_to_verilog.tcl, with DEF_IN and VERILOG_OUT set
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach lef [glob $lef_dir/asap7sc7p5t_28_*_1x_220121a.lef $lef_dir/fakeregfile_*.lef $lef_dir/fakeram7_*.lef] {
    read_lef $lef
}
read_def $::env(DEF_IN)

# Taps, fillers and decaps have no logic and no simulation model
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "def_to_verilog: $removed physical cells left out"
write_verilog $::env(VERILOG_OUT)
