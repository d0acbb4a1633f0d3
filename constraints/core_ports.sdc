# Ports on clk
set core_edge [at_mean_arrival clk]

# Residual input, west edge
set residual_inputs [get_ports {res_valid res_last res_data[*]}]
set_input_delay {*}$core_edge -max [expr {333 + $port_tolerance}] $residual_inputs
set_input_delay {*}$core_edge -min [expr {-$port_tolerance}] $residual_inputs
set_output_delay {*}$core_edge -max [expr {333 + $port_tolerance}] [get_ports res_ready]
set_output_delay {*}$core_edge -min [expr {-$port_tolerance}] [get_ports res_ready]

# Coefficient output, east edge
set coefficient_outputs [get_ports {coef_valid coef_last coef_data[*]}]
set_output_delay {*}$core_edge -max [expr {300 + $port_tolerance}] $coefficient_outputs
set_output_delay {*}$core_edge -min [expr {-$port_tolerance}] $coefficient_outputs
set_input_delay {*}$core_edge -max [expr {300 + $port_tolerance}] [get_ports coef_ready]
set_input_delay {*}$core_edge -min [expr {-$port_tolerance}] [get_ports coef_ready]

# Mode decision, north edge
set decision_inputs [get_ports {md_threshold[*] md_threshold_block[*]}]
set decision_outputs [get_ports {md_valid md_no_winner md_block[*] md_candidate[*] md_type[*] md_cost[*]}]
set_input_delay {*}$core_edge -max [expr {480 + $port_tolerance}] $decision_inputs
set_input_delay {*}$core_edge -min [expr {-$port_tolerance}] $decision_inputs
set_output_delay {*}$core_edge -max [expr {480 + $port_tolerance}] $decision_outputs
set_output_delay {*}$core_edge -min [expr {-$port_tolerance}] $decision_outputs
