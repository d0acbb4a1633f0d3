# Flow settings by stage, in um unless named otherwise

# Every stage
set flow_threads 4
set flow_vt {RVT LVT}
set flow_signal_layers M2-M7
set flow_clock_layers M4-M7

# Floorplan. The core counts rows of 0.27 um and is 3:2. The die adds margins in the same ratio,
# so it is 3:2 too.
set core_rows 774
set core_margin_y 1.08
set core_margin_x 1.62

# Macro rows. The two macros of a mirrored pair face each other across their collar channel, and
# pairs stand back to back. The strips hold the port flops of the west and east edges, the band
# the register file, BIST controller and reset synchronisers.
set collar_channel 13.5
set west_strip 16.2
set east_strip 10.8
set south_band 12.96
set north_corner 32.4
set macro_halo 1.08
set tap_distance 25

# Placement
set place_density 0.68
set place_seed 1

# Scan. Chains are cut from one order of the flops: the hclk flops first, then the clk flops, each
# along strips of the core that run up and down in turn. A chain that passes from hclk to clk gets
# a lockup latch there. scan_en reaches the flops through a tree of buffers, each driving a
# cluster of loads.
set scan_chains 16
set scan_strip 10.8
set scan_lockup DLLx1_ASAP7_75t_R
set scan_buffer BUFx4_ASAP7_75t_R
set scan_port_buffer BUFx2_ASAP7_75t_R
set scan_enable_fanout 32
set scan_sync_first_stage {_sync\.first(\[\d+\])?\$}
