# Scan ports
# Their budget is a tenth of the period, which leaves the flow room to reach a chain end anywhere
# on the die in func and mbist, where the ports carry nothing. Chain 0 starts on the hclk flops of
# the register file and the other chains on clk flops, and every chain ends on clk flops (the
# scan stage of the flow writes the order).
set scan_in_core [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]
                            scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set scan_in_fabric [get_ports {scan_in[0]}]

set_input_delay {*}$core_edge -max [expr {0.1 * $core_period + $port_tolerance}] $scan_in_core
set_input_delay {*}$core_edge -min [expr {-$port_tolerance}] $scan_in_core
set_input_delay {*}$fabric_edge -max [expr {0.1 * $fabric_period + $port_tolerance}] $scan_in_fabric
set_input_delay {*}$fabric_edge -min [expr {-$port_tolerance}] $scan_in_fabric
set_output_delay {*}$core_edge -max [expr {0.1 * $core_period + $port_tolerance}] [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min [expr {-$port_tolerance}] [get_ports {scan_out[*]}]
