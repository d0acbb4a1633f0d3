# A residual input budget with neither -max nor -min
set core_period 741
set core_edge [at_mean_arrival clk]
set_input_delay {*}$core_edge -max 333 [get_ports res_valid]
set_input_delay {*}$core_edge 0 [get_ports res_valid]
