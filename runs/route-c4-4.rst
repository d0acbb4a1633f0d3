Scan outputs gated and the routed ECO (route-c4-4)
==================================================

The whole sign-off run signoff-c4-3 on route-c4-3 failed ``clocks`` on port skew: in ``func``
and ``mbist`` the flop that ends a scan chain drove its ``scan_out`` pin, so it counted as a
port register, and four coefficient-buffer collar flops behind their buffer's clock gate
arrived 49 ps after the port registers' mean at SS, where sign-off allows 37 ps::

  fail port_skew/func/SS/clk: 0.049326 ns (at most 0.03705),
       u_coefbuf.g_bank[3].u_sram.u_collar.macro_wdata[61]$_DFF_P_/CLK at 0.3745, mean 0.3251;
       4 of 395 port registers over

The scan stage now drives each ``scan_out`` through an AND2 with ``scan_en`` in place of the
buffer, so the outputs stay low outside ``shift`` (as the RTL ties them) and the chain ends
are no port registers there. The shift paths keep over 2 ns of slack.

The new placement moved the north pin flops of ``md_threshold``, and after extraction 21 of
those input paths ended at -2.3 ps, 8.5 ps below their global-route slack. Two changes
followed:

- Repair behind the tree aims 10 ps over setup (``repair_setup_margin``). That left +2.2 ps
  after extraction. The input paths carry five hold buffers each, because the pin flops'
  clocks arrive 44 ps before the port registers' mean at SS and 26 ps after it at FF.
- A scripted ECO stage (``flow/eco.tcl``, stage 5_3_eco) runs on the routed database. One
  session extracts the wires and lets setup repair swap cells to another threshold voltage
  only, a second session makes those swaps on the routed database, whose router patches
  extraction would drop. It swapped 20 input buffers of ``md_threshold`` to LVT. Cells of
  both flavours have the same size and pins, so no wire moved.

=====================================  =========  =========
stage                                  setup WNS  hold WNS
=====================================  =========  =========
detailed placement (ideal clocks)      +8.0 ps    -11.7 ps
behind the tree, repaired              +11.5 ps   +10.0 ps
global route, repaired                 +7.7 ps    +10.0 ps
routed, extracted, before the ECO      +2.2 ps    +4.6 ps
final, extracted, after the ECO        +7.9 ps    +4.6 ps
=====================================  =========  =========

The figures are the flow's own (``func``; ``mbist`` is the same, ``shift`` has 2.2 ns of setup
slack and +4.6 ps of hold). Synthesis is unchanged at 129,457 cells; the final netlist has
145,224 standard cells (106,266 RVT, 38,958 LVT), about 8,600 of them hold buffers. Global
routing used 19.4% of the tracks with no edge over capacity, and the router left no marker.
The flow took about 5 minutes on 4 threads.
