First placement at full size (place-c8-1)
=========================================

The first synthesis of the whole lane at ``COLUMNS`` = 8 gave 173,241 cells with 41,539
registers, more than twice the planned 80,000 (run synth-c8-1). The two engines take about
103,000 of them and every flop costs two cells, because ASAP7's scan-ready flop has only an
inverted output. We still took this netlist through the floorplan, the swap to scan flops,
global placement, stitching of 16 chains and detailed placement, so that the floorplan, the
power grid and the constraints could be judged at full size.

Figures at detailed placement, slow corner with OCV and uncertainty, hold at the fast corner:

=========================  ==========================
item                       value
=========================  ==========================
standard cells             185,201 (no SLVT)
die                        316.71 x 211.14 um
utilization                61.7% (60 to 64% allowed)
setup func, mbist          -213.4 ps, TNS -232,907 ps
hold at FF                 -11.8 ps (before the tree)
trial global route         no overflow, 12.6% use
chains                     16 of 2,595 or 2,596 flops
=========================  ==========================

Worst setup paths by unit (flow report ``func.setup_units.txt``)::

  u_quant       u_quant        553  -248.4  ...lane[1].u_quant_csa... -> u_quant.lane[1].s3_magnitude[9]
  u_inv_engine  u_inv_engine  1252  -184.0  ...g_stage[4].g_rot... -> ...g_stage[5].g_add...
  u_fwd_engine  u_fwd_engine   680  -162.9  ...u_scatter...carry_q[1] -> ...u_scatter.out_samples[44]
  reinit_q      md_valid         1  -161.6
  u_core_reset_sync res_ready    1  -142.0
  u_sequencer   u_cdc           29  -141.2

Diagnosis. The quantizer's third stage adds the carry-save reciprocal product, rounds, shifts
and caps in one cycle, which is too much at 741 ps once wires and the scan multiplexer are
counted. The engines' rotation add and the output window's carry stage are the next worst. The
handshake outputs ``md_valid`` and ``res_ready`` are gated by the reset synchroniser's output,
which also fans out to every synchronous reset in the core, so the gate waits for a large
buffer tree; a separate synchroniser copy for the gates removes that. The sequencer's result
pointer drives wide multiplexers into three units.

What follows. The cell count decides first: ``COLUMNS`` = 4 is within the range the
requirements accept and a trial synthesis with it gave 110,383 cells (run synth-c4-trial), but
the datapath does not run at four columns yet, so the design stays at eight until it does. The
RTL fixes above come with that change. This run was not routed, and no clock tree was built.
