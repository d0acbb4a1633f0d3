# Flow settings by stage, in um unless named otherwise

# Every stage
set flow_threads 4
set flow_vt {RVT LVT SLVT}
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

# Spare cells. Clusters stand on a diamond lattice, so that every point of the core lies within
# spare_pitch (Manhattan) of a lattice point, and each goes to the emptiest spot that global
# placement left within spare_window of its point. Sites still further than spare_reach from a
# spare flop get a cluster of their own. A cluster is two rows: its flops and tie cells below, its
# gates above (Build chapter, Spare cells). The strips of port flops at the west and east edges and
# the macros' channels stay clear of them.
set spare_flops {SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R DFFASRHQNx1_ASAP7_75t_R}
set spare_low TIELOx1_ASAP7_75t_R
set spare_high TIEHIx1_ASAP7_75t_R
set spare_gates {INVx2_ASAP7_75t_R INVx2_ASAP7_75t_R INVx2_ASAP7_75t_R INVx1_ASAP7_75t_R BUFx2_ASAP7_75t_R
                 BUFx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R
                 AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R AO22x1_ASAP7_75t_R
                 XOR2x1_ASAP7_75t_R}
set spare_pitch 16
set spare_window 5
set spare_reach 28
set spare_edge_west 18
set spare_edge_east 12.5
set spare_edge_other 3
set spare_macro_clearance 2

# Nor within 15 um of an md_ pin: two clusters under those pins cut the setup plus hold of
# md_threshold[0] to [15] from 59 to 61 ps to 51 to 56 ps, which left no split with 25 ps on both
# sides (runs spares-a1 and signoff-c4-16)
set spare_pin_keepout {md_*}
set spare_pin_clearance 15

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

# Repair, the global route's repair and the ECO's search close every port path with this many ps
# in hand on both sides, so that the chip's clock may arrive that much earlier or later than the
# lane was closed with (Specification, section Port budgets)
set repair_port_tolerance 25

# Hold delays beside the budgeted input pins, ahead of repair (flow/port_delays.tcl). Each chain
# cell is given with its gain in hold at FF and its cost in setup at SS, in ps, as placed on the
# md_ pins (SLVT BUFx4 12.7 and 25.0 ps). On the routed and extracted lane the md_ pins' setup read
# 2 to 7 ps lower than the placement's estimate and their hold 1 to 3 ps higher (medians of the
# 40 pins in two layouts, runs tolerance-a1 and tolerance-a2). The chains start all SLVT, whose
# delay costs the least setup, and the ECO balances the two sides by turning chain cells into LVT
# (port_delay_swap_gain: setup lost and hold gained by each). That only trades setup for hold, at
# a loss of 3.4 ps of window a swap, so the chains should end slightly setup-heavy at sign-off. On
# the md_ pins of the layout with spares, extraction read setup 1.5 ps above the placement's
# estimate and hold 3.6 ps below it, and sign-off another 1.2 to 2.8 ps above and 1.0 to 1.9 ps
# below (md_threshold[1], run spares-a2). With the chains aimed 16 ps setup-heavy at placement the
# ECO had to turn four cells of every md_ chain and the windows fell from 69 to 52 ps, so the chains
# now aim hold 6 ps over setup at placement. They stop where hold at FF reaches 24 ps over the port tolerance of the repair stages,
# since the AHB inputs' hold fell by up to 24 ps from that estimate where repair moved their input
# buffers. coef_ready is left to repair, because it fans out to 136 flops and a chain at its pin
# would delay every branch.
set port_delay_inputs {res_valid res_last res_data[*] md_threshold[*] md_threshold_block[*] hsel haddr[*] htrans[*]
                       hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready}
set port_delay_main {BUFx4_ASAP7_75t_SL 12.7 25.0}
set port_delay_fine {BUFx2_ASAP7_75t_SL 9.3 18.3}
set port_delay_setup_bias -6
set port_delay_hold_cap 24
set port_delay_swap_gain {BUFx4 {4.5 1.1} BUFx2 {3.6 1.0}}

# Sign-off reads an md_ pin's setup 2.1 to 2.8 ps above the ECO session's and its hold 1.4 to 1.9
# ps below it (the 12 pins the ECO balanced, run spares-a1), so the balance counts those offsets
# in, at their least favourable ends
set port_delay_signoff_offset {2.1 -1.9}

# The routed lane's chain ECO (flow/port_eco.tcl) works on every chain whose smaller side, as
# sign-off is expected to read it, is under port_eco_floor ps over the port tolerance. It
# makes at most port_eco_changes changes to a chain, each a cell taken out or made another of
# port_eco_cells, and lays the fillers again within port_eco_fill_reach um of a changed cell.
set port_eco_floor 4
set port_eco_changes 12
set port_eco_cells {}
foreach vt {SL L} {
    foreach size {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f} {
        lappend port_eco_cells ${size}_ASAP7_75t_$vt
    }
}
set port_eco_fill_reach 3

# Sign-off read the md_ pins of release 1.4's layout 0.2 to 1.2 ps lower in setup at SS and 0.5
# to 1.3 ps lower in hold at FF than the ECO session on the same database and wires (run
# port-eco-1), so the chain ECO counts those offsets in, at their least favourable ends
set port_eco_signoff_offset {-1.2 -1.3}

# The md_ pin flops are SLVT SDFHx2, whose setup at SS plus twice its hold at FF is 7 ps less than
# the LVT SDFHx1's that synthesis chose (on the routed layout of run tolerance-a1)
set port_flop_inputs {md_threshold[*] md_threshold_block[*]}
set port_flop_cell SDFHx2_ASAP7_75t_SL

# ECO on the routed database, in ps of setup slack to aim for on extracted wires
set eco_setup_margin 8

# Routing. Global routing keeps 15% of the signal layers' tracks in hand for detailed routing, but
# none of M6's, whose power straps block their tracks already. With a fifth held back, single edges
# beside the south macro row and band went one track over, all with free tracks left, while the
# layers as a whole were 16% used. With the macro clock gates, one edge in the rows under the
# row-result store's south row (its read-data flops, which feed the engine to the west) went one
# track over a 15% reserve in the same way, with free tracks left, so 12% was kept. With the port
# hold delays, one edge in the south band (x = 104.3, y = 10.3 um, the register file's logic and
# one clock leaf, no port delay within 4 um) reached its 12% capacity in two of three layouts while
# the layers were 20% used, so 10% is kept. A route that leaves any gcell edge over its capacity
# stops the flow.
set route_layer_adjustment {M2-M7 0.10 M6 0.0}
set route_congestion_iterations 50
set route_end_iteration 64

# Fillers of every flavour, since each Vt needs its own implant beside it
set fill_cells {}
foreach vt {R L SL} {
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
