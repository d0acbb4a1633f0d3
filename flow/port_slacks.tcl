# Worst setup (max) and hold (min) slack at a few ports of each interface, in ps, to compare one
# timing view of the lane with another

set port_samples {
    func {res_valid res_data[0] res_ready coef_ready coef_valid coef_data[0] md_threshold[0]
          md_threshold_block[0] md_valid md_cost[0] hsel hwdata[0] hrdata[0] hreadyout}
    mbist {res_data[0] res_ready coef_ready coef_data[0] md_threshold[0] md_cost[0] hwdata[0] hrdata[0]}
    shift {scan_in[0] scan_in[1] scan_out[0] scan_out[1] res_data[0] coef_data[0] hwdata[0] hrdata[0]}
}

proc write_port_slacks {mode path} {
    set out [open $path w]
    puts $out "# port side slack"
    foreach name [dict get $::port_samples $mode] {
        set port [get_ports $name]
        set from [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
        foreach side {max min} {
            set ends [find_timing_paths $from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
            set slack none
            foreach end $ends {
                set value [get_property $end slack]
                if {$slack eq "none" || $value < $slack} {
                    set slack $value
                }
            }
            puts $out [format "%-22s %s %s" $name $side [expr {$slack eq "none" ? $slack : [format %.2f $slack]}]]
        }
    }
    puts $out [format "%-22s %s %.2f" (all) max [worst_slack -max]]
    puts $out [format "%-22s %s %.2f" (all) min [worst_slack -min]]
    close $out
}
