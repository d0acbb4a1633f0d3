Port paths of release 1.1 (port-paths-1)
========================================

Release 1.1 lets ``clk`` arrive only 9.5 ps earlier and ``hclk`` only 8.7 ps later than the
arrival that the lane was closed with (Integration chapter, Port margins, from signoff-c4-14). We
read the worst paths of every port group at SS and at FF in ``func`` before changing anything,
with ``flow/port_paths.tcl`` (``make port-paths``) on the hand-off netlist and SPEF of the same
layout, one corner a session, with the mode's constraints and sign-off's helper. These sessions
read the ``md_`` setup 2.5 ps lower than sign-off's own extraction (7.0 against 9.5 ps) and the
rest within 1 ps.

What the reports show
---------------------

The budgets count from the register nearest the mean clock arrival. At SS that was
``u_quant.lane[4].s1_multiplicand[15]`` behind the quantizer's clock gate, at FF
``u_input.line_data[957]`` behind the input unit's gate. Their arrivals, and those of the ``md_``
pin flops (ps from the clock pin)::

  SS  reference    early 300.4  late 352.2      md_ pin flop  early 309.1  late 360.1
  FF  reference    early 186.2  late 216.7      md_ pin flop  early 189.2  late 218.5

Setup at SS counts from the reference's late arrival to the pin flop's early one, and hold at FF
from the reference's early arrival to the pin flop's late one. The timer gives no reconvergence
credit across a reference pin (``clock reconvergence pessimism 0.00`` on every port path, though
the paths share the clock pin, the root buffer and the first leaf buffer), so the whole spread of
both arrivals counts: 43.1 ps of the ``md_`` setup and 32.3 ps of its hold, 75.4 ps of the
261 ps that the 480 ps budget leaves. The pin flops sit 8.7 ps later than the reference at SS and
1.8 ps later at FF. On the reference's own arrivals the spread would be 82.3 ps, so moving the pin
flops onto a branch with the reference's arrival would cost the window 6.9 ps rather than win it.

The rest of the window goes to the clock uncertainty (22 ps setup, 8 ps hold), the pin flop's
setup and hold (16.4 and 5.8 ps, SDFHx1 LVT) and the delay from the pin to the flop. That delay is
an LVT input buffer and four or five RVT BUFx2 that hold repair strung in::

  md_threshold_block[3] at SS   input5064 BUFx3_L 21.2, hold12807..12811 BUFx2_R 28.5 30.6 30.0 30.1 28.5
  md_threshold[3] at FF         input5054 BUFx3_L 11.8, hold11848..11851 BUFx2_R 13.7 11.3 11.3 11.5

An RVT BUFx2 takes 2.3 to 2.5 ps at SS, late, for each ps it gives at FF, early. With 76 ps of
delay at FF, which 30 ps of hold needs, that costs 190 ps at SS and leaves no setup. The
libraries give SLVT BUFx4 1.7 times its FF delay at SS (2.0 with the derates, as placed), LVT BUFx4 1.9
(2.1), RVT BUFx2 2.1 (2.35). Only SLVT buffers leave both sides 25 ps or more.

Other groups:

* ``res_`` inputs (setup 64.2, hold 23.0 ps): the same structure with a 333 ps budget; the worst
  hold is ``res_data[2]``, whose hold buffers left it 1 ps over the repair's margin.
* AHB inputs (setup 970.9, hold 8.3 ps): ``hwdata[6]`` has only its RVT input buffer, which
  drives 13.6 fF of wire to its flop (9.3 ps of wire at FF), and hold repair stopped 6 ps over the
  hold uncertainty as it was told. Its setup is 1,000 ps.
* ``coef_ready`` (setup 14.4, hold 42.0 ps): the pin drives an RVT hold buffer (28.3 ps at SS)
  before its RVT input buffer (45.5 ps), an OR2x6, a BUFx12f, a second RVT hold buffer
  (35.4 ps) and an INVx3 that drives 27 of the 136 select loads with 106 ps of slew, then an
  OA332, an inverter and an AO21 into ``u_output.coef_data[33]``: 336 ps of the 419 ps left. Its
  hold is 42 ps, so the hold buffers on its trunk serve some branch and cost every other one.
  Setup repair left it alone because it had 14 ps, over the repair's 10 ps margin.
* Outputs: ``md_`` 70.1 / 47.0, ``coef_`` 166.2 / 63.4, ``res_ready`` 163.8 / 82.5, AHB
  325.1 / 100.3 ps (setup at SS / hold at FF). None needs a change.

What follows
------------

The fix therefore lies in the data path, not the clock: SLVT delay placed on purpose behind each
input buffer, sized to balance the two sides, and repair that closes every port path with the
tolerance in hand (run tolerance-a1).

Not read: ``mbist`` and ``shift`` paths (same pins and flops; the sign-off tables give their
slacks), and the typical corner.
