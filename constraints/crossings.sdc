# Crossings between clk and hclk
# The clocks are asynchronous, and every path between them ends in a two-flop synchroniser or in a
# register that the toggle handshake loads only after its request has been synchronised. So a delay
# bound keeps the bits of a crossing together, and hold does not apply. In shift the bound is half a
# period, because the lockup latch hands a chain's data from hclk to clk at the hclk falling edge.
set_max_delay $crossing_bound -from [get_clocks clk] -to [get_clocks hclk] -ignore_clock_latency
set_max_delay $crossing_bound -from [get_clocks hclk] -to [get_clocks clk] -ignore_clock_latency
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# Reset inputs
# rst_n and hresetn are asynchronous. Each sets its synchroniser at once and is released by the
# synchroniser's second edge, so its paths need only a bound of one period of its own clock and no hold.
set_max_delay $core_period -from [get_ports rst_n] -ignore_clock_latency
set_false_path -hold -from [get_ports rst_n]
set_max_delay $fabric_period -from [get_ports hresetn] -ignore_clock_latency
set_false_path -hold -from [get_ports hresetn]
