First placement at full size (place-c8-0, place-c8-1)
=====================================================

The first synthesis of the whole lane at ``COLUMNS`` = 8 gave 173,241 cells with 41,539
registers, more than twice the planned 80,000 (run synth-c8-1). The two engines hold 22,086 of
the registers and most of the logic, and about 40,000 cells are single inverters behind flops,
because every ASAP7 flop with a scan twin has only an inverted output and synthesis keeps each
register in its own polarity. We still took this netlist through the floorplan, the swap to scan
flops, global placement, stitching of 16 chains and detailed placement, so that the floorplan,
the power grid, the scan stitching and the constraints could be judged at full size.

Outline
-------

The first outline (place-c8-0) had 864 rows, a core of 349.9 x 233.3 um sized from the synthesis
area with a guess for the scan swap. The placed design then filled only 49.6% of it::

  utilization    49.6% (cells 30143, taps 339, macros 10005 over core 81629 um2; 60 to 64%)   FAIL

Synthesis reports its area with the macros, so the guess counted them twice. From the placed
figures the core needs (30,143 + 339 + 10,005) / 0.62 = 65,300 um2, which at 3:2 is 773 rows;
we took 774 (an even count keeps the rail pattern), a core of 313.5 x 209.0 um and a die of
316.71 x 211.14 um. place-c8-1 then measured 61.7%.

Figures
-------

Detailed placement of place-c8-1 with the ideal clock, slow corner with 5% OCV and 22 ps
uncertainty, hold at the fast corner with 8 ps:

=========================  ==================================================
item                       value
=========================  ==================================================
standard cells             185,201 (0% SLVT, RVT and LVT only)
die, core                  316.71 x 211.14 um, 313.47 x 208.98 um
utilization                61.7% (cells 30,136, taps 298, macros 10,005 um2)
setup func                 WNS -248.4 ps, TNS -248,053 ps, 3,383 endpoints
setup mbist                WNS -248.4 ps, TNS -248,411 ps, 3,390 endpoints
hold at FF                 WNS -14.6 ps, every miss at an SRAM input pin
trial global route         no overflow, 16.5% of the tracks, tightest gcell
                           126% inside the coefficient buffer's collars
chains                     16 of 2,595 or 2,596 flops, one lockup latch
=========================  ==================================================

Worst setup path of each pair of units in ``func`` (flow report ``func.setup_units.txt``)::

  from               to            ends  worst ps
  u_quant            u_quant        553  -248.4  lane[1].u_quant_csa.bit_out[15]..carry_flop -> lane[1].s3_magnitude[9]
  u_inv_engine       u_inv_engine  1252  -184.0  g_stage[4].g_rot.u_stage.out_taps[0] -> g_stage[5].g_add.u_stage.out_taps[45]
  u_fwd_engine       u_fwd_engine   680  -162.9  u_scatter.g_forward.g_out[2].carry_q[1] -> u_scatter.out_samples[44]
  reinit_q           md_valid         1  -161.6
  u_core_reset_sync  res_ready        1  -142.0
  u_sequencer        u_cdc           29  -141.2  rt_ptr[2] -> u_cdc.candidates_low[15]
  u_sequencer        u_sequencer    306  -136.4  rt_ptr[2] -> pending_result[2]
  u_sequencer        u_coefbuf       48  -132.7  rt_ptr[1] -> u_coefbuf.free_map[12]
  u_sse              u_sse          234  -119.0  running_cost[2] -> running_cost[25]
  u_input            u_input        122  -100.3  stage_data[79] -> clamp_event
  u_core_reset_sync  coef_valid       1   -56.4
  coef_ready         u_output        36   -25.1  coef_ready -> u_output.coef_data[5]

``mbist`` differs from ``func`` only where the BIST mode select steers the collars. It loses the
functional paths into the collar request flops (u_fwd_result to u_rowstore, -15.1 ps in ``func``)
and gains the compare paths from the controller::

  u_mbist            u_fwd_transpose  5  -78.1  u_mbist.op_expected -> g_bank[0].u_sram.u_collar.bist_fail

Diagnosis
---------

The paths are long by logic, not by wire: the worst inner paths have 21 to 29 cells with fanouts
of 15 or less. The quantizer's third stage adds the carry-save reciprocal product, rounds, shifts
and caps in one cycle. The inverse engine's rotation output feeds the next add stage through a
select of 26 cells, and the forward engine's output window finishes a carry chain in the same
cycle. The sequencer's result pointer ``rt_ptr`` selects among the candidate entries and drives
wide multiplexers into three units. The SSE's running cost adds and compares 32 bits in one
cycle. The handshake outputs ``md_valid`` and ``res_ready`` are gated by ``datapath_rst``
(``core_rst`` or ``reinit_q``), which also drives every synchronous reset of the core, so the
gate waits for that net's buffer tree (five inverters of x11 to x13 before the gate at the pins).
``coef_ready`` goes straight into the output unit's data registers instead of a pin flop. In
``mbist``, ``op_expected`` reaches all 36 collars and their 64-bit compares in the same cycle.

The hold misses are the macros' 50 ps input hold (55 ps derated) at every collar request flop,
with the ideal clock. They wait for the macro clock branch of the clock tree.

What follows. The cell count decides first (``COLUMNS`` = 4, run synth-c4-trial), and the RTL
paths above go to their owners with that change. The flow has no timing repair before the clock
tree, and no SLVT cells were tried, because the misses are whole pipeline stages. This run was
not routed, and no clock tree was built.
