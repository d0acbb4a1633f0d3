# Clocks, in ps and fF

create_clock -name clk -period $core_period [get_ports clk]
create_clock -name hclk -period $fabric_period [get_ports hclk]

set_clock_uncertainty -setup 22 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The macros have a typical view only, so their delays and checks get 10% each way.
set sram_masters [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64 */fakeram7_128x64}]
set_timing_derate -early -cell_delay 0.90 $sram_masters
set_timing_derate -late -cell_delay 1.10 $sram_masters
set_timing_derate -early -cell_check 1.10 $sram_masters
set_timing_derate -late -cell_check 1.10 $sram_masters
