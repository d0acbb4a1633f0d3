# AHB-Lite ports on hclk, south edge
set fabric_edge [at_mean_arrival hclk]

set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp irq}]
set_input_delay {*}$fabric_edge -max [expr {1250 + $port_tolerance}] $ahb_inputs
set_input_delay {*}$fabric_edge -min [expr {-$port_tolerance}] $ahb_inputs
set_output_delay {*}$fabric_edge -max [expr {1250 + $port_tolerance}] $ahb_outputs
set_output_delay {*}$fabric_edge -min [expr {-$port_tolerance}] $ahb_outputs
