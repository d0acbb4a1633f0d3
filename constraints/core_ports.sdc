# Ports on clk
set core_edge [at_mean_arrival clk]

# Residual input, west edge
set residual_inputs [get_ports {res_valid res_last res_data[*]}]
set_input_delay {*}$core_edge -max 333 $residual_inputs
set_input_delay {*}$core_edge -min 0 $residual_inputs
set_output_delay {*}$core_edge -max 333 [get_ports res_ready]
set_output_delay {*}$core_edge -min 0 [get_ports res_ready]

# Coefficient output, east edge
set coefficient_outputs [get_ports {coef_valid coef_last coef_data[*]}]
set_output_delay {*}$core_edge -max 300 $coefficient_outputs
set_output_delay {*}$core_edge -min 0 $coefficient_outputs
set_input_delay {*}$core_edge -max 300 [get_ports coef_ready]
set_input_delay {*}$core_edge -min 0 [get_ports coef_ready]

# Mode decision, north edge
set decision_inputs [get_ports {md_threshold[*] md_threshold_block[*]}]
set decision_outputs [get_ports {md_valid md_no_winner md_block[*] md_candidate[*] md_type[*] md_cost[*]}]
set_input_delay {*}$core_edge -max 480 $decision_inputs
set_input_delay {*}$core_edge -min 0 $decision_inputs
set_output_delay {*}$core_edge -max 480 $decision_outputs
set_output_delay {*}$core_edge -min 0 $decision_outputs
