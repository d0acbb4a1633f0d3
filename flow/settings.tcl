# Flow settings by stage, in um unless named otherwise

# Every stage
set flow_threads 4
set flow_vt {RVT LVT}
set flow_signal_layers M2-M7
set flow_clock_layers M4-M7

# Floorplan. The core counts rows of 0.27 um and is 3:2. The die adds margins in the same ratio,
# so it is 3:2 too.
set core_rows 700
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

# Macros that stand back to back, or one above the other, keep both halos between them. Abutted,
# their obstructions and pins on M1 to M4 broke the spacing rules across the join.
set macro_gap 2.16
set tap_distance 25

# Placement
set place_density 0.68
set place_seed 1
set place_setup_margin 0

# Clock tree. The buffers are LVT, which keeps the insertion delay and its share of OCV small.
# The skew bound leaves the port registers within sign-off's 30 ps of their mean arrival, and the
# slew bound at the slow corner keeps the typical one under sign-off's 60 ps.
set tree_root_buffer BUFx16f_ASAP7_75t_L
set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set tree_max_skew 30
set tree_max_slew 60

# The macros' clocks lead their request flops' clocks, because the macros need 50 ps of input
# hold at every corner and a request flop's clock-to-output at the fast corner is a few ps short.
# Each macro's own buffer drives two clock pins of 25 fF, which a BUFx4 took 15 to 20 ps longer
# to do than a BUFx12f.
set macro_clock_buffer BUFx12f_ASAP7_75t_L
set macro_clock_lead 20

# Each macro clock pin has its own clock gate. As synthesized (ICGx1, RVT) it took 78 ps at FF to
# drive the pin, with 290 ps of slew, so that no branch left the macro early. ICGx8DC in LVT took
# 18 ps and 35 ps of slew; ICGx5 still gave 54 ps of slew against the limit of 60.
set macro_clock_gate ICGx8DC_ASAP7_75t_L

# Repair behind the tree, in ps. Extraction took 6 to 9 ps off the global routes' slack on the
# md_threshold pin paths, which then missed by 2.3 ps, so setup repair aims 10 ps over. Hold is
# repaired to 6 ps over the hold uncertainty: the worst hold slack fell by 2.3 ps from the global
# routes to extraction, and sign-off read at most 2.9 ps less hold than the flow's final report on
# its 200 worst hold ends (correlation of run signoff-c4-9).
set repair_setup_margin 10
set repair_hold_margin 6

# ECO on the routed database, in ps of setup slack to aim for on extracted wires
set eco_setup_margin 8

# Routing. Global routing keeps 15% of the signal layers' tracks in hand for detailed routing, but
# none of M6's, whose power straps block their tracks already. With a fifth held back, single edges
# beside the south macro row and band went one track over, all with free tracks left, while the
# layers as a whole were 16% used. With the macro clock gates, one edge in the rows under the
# row-result store's south row (its read-data flops, which feed the engine to the west) went one
# track over a 15% reserve in the same way, with free tracks left, so 12% is kept. A route that
# leaves any gcell edge over its capacity stops the flow.
set route_layer_adjustment {M2-M7 0.12 M6 0.0}
set route_congestion_iterations 50
set route_end_iteration 64

# Fillers of both flavours, since each Vt needs its own implant beside it
set fill_cells {}
foreach vt {R L} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}

# Scan. Chains are cut from one order of the flops: the hclk flops first, then the clk flops, each
# along strips of the core that run up and down in turn. A chain that passes from hclk to clk gets
# a lockup latch there. scan_en reaches the flops through a tree of buffers, each driving a
# cluster of loads.
set scan_chains 16
set scan_strip 10.8
set scan_lockup DLLx1_ASAP7_75t_R
set scan_buffer BUFx4_ASAP7_75t_R
set scan_gate AND2x2_ASAP7_75t_R
set scan_enable_fanout 32
set scan_sync_first_stage {_sync\.first(\[\d+\])?\$}
