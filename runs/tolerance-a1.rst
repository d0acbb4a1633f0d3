Clock tolerance, attempt 1 (tolerance-a1)
=========================================

Release 1.1 let ``clk`` arrive only 9.5 ps earlier and ``hclk`` 8.7 ps later than the arrival
that the lane was closed with. Run port-paths-1 found the ``md_`` inputs' window spent on 75 ps
of clock spread between the budgets' reference register and the pin flops, which gets no
reconvergence credit, and on RVT hold buffers that cost 2.4 ps of setup at SS for each ps of
hold at FF. The clock spread follows from the tree's latency and the derates, and moving the pin
flops onto the reference's arrival would have cost 6.9 ps, so this attempt changes the data path
and the repair, not the clock.

Changes
-------

* The repair stages (tree repair, global-route repair, the ECO's search) read the constraints with
  ``FLOW_PORT_TOLERANCE=25``: every port budget grows by 25 ps at ``-max`` and falls by 25 ps at
  ``-min`` (``constraints/ports.sdc``). Sign-off, the reports and the hand-off views read the
  budgets as the specification gives them.
* ``flow/port_delays.tcl``, ahead of repair: each budgeted input whose hold falls short gets a
  chain of SLVT buffers behind its input buffer, halfway to its loads, sized so that setup at SS
  and hold at FF come out equal or hold reaches a cap. The chains, their input buffers and their
  nets are marked don't-touch, so that repair neither resizes them nor strings RVT or LVT hold
  buffers into them. SLVT cells are loaded in every stage but barred from the optimizers; the
  fillers include the SLVT ones, which the filler placement asked for.
* ``coef_ready`` is left to repair, which now has to close it to 25 ps.

What happened on the way
------------------------

Five layouts on the way, each judged on the routed and extracted port paths
(``make port-paths``):

1. Chains without don't-touch: hold repair, aiming 6 ps over the tightened hold, put one or two
   LVT buffers into most ``md_`` chains, which took setup to 10.9 ps.
2. Every chain don't-touch, with its input buffer: the AHB inputs whose input buffers repair had
   moved beside their flops before the chain step kept a pin that drives the whole wire, and their
   hold fell from 44 to 48 ps at the chain step's estimate to 24 ps on the extracted layout.
   Inputs without a chain are now left to repair.
3. One gcell edge in the south band (x = 104.3, y = 10.3 um, the register file's logic, no port
   delay within 4 um) reached its capacity under the 12% reserve in two of three layouts, with the
   layers 20% used. The reserve is 10% now (``flow/settings.tcl``); detailed routing left no
   marker.
4. BUFx4 alone gave the ``md_`` chains steps of 12.7 ps of hold and 25 ps of setup, so a pin
   ended either at 43 / 19 ps or at 20 / 31 ps (setup / hold). BUFx2 and swaps between the two
   sizes give steps of 1 to 3 ps now.

On every ``md_`` pin the setup plus twice the hold stayed at 77 to 81 ps whatever the chain,
because each ps of hold costs about two of setup. The best that the chains can give is a third of
that on both sides, about 26 ps.

Result
------

``signoff run --only timing`` on the fifth layout (``--out build/signoff/a1_timing``), worst slack
of each group in ``func`` (``mbist`` reads the same), ps:

=================  =====================  ====================
Ports              release 1.1            tolerance-a1
                   (setup SS / hold FF)   (setup SS / hold FF)
=================  =====================  ====================
``res_`` inputs    66.3 / 23.6            85.8 / 30.3
``res_ready``      163.8 / 82.9           150.7 / 98.8
``coef_ready``     16.5 / 41.9            46.8 / 37.6
``coef_`` outputs  161.8 / 62.1           152.3 / 58.0
``md_`` inputs     9.5 / 15.4             27.0 / 20.1
``md_`` outputs    69.2 / 47.9            64.8 / 52.2
AHB inputs         967.8 / 8.7            975.0 / 26.1
AHB outputs        339.0 / 99.2           362.0 / 96.7
``scan_in``        4077.0 / 33.6          4029.3 / 45.4
=================  =====================  ====================

``clk`` may now arrive 20.1 ps later and 27.0 ps earlier, ``hclk`` 26.1 ps later and 96.7 ps
earlier. The ``md_`` inputs' hold is 4.9 ps short of 25 ps: the chains had aimed setup 6 ps over
hold, as the first layout's drift from placement to extraction suggested, and sign-off read the
setup 1.3 ps higher and the hold 1.2 ps lower than the hand-off netlist. Everything else meets
the tolerance. ``coef_ready`` gained 30 ps from repair alone, which rebuffered its select tree
(an LVT BUFx6f input buffer and an OR2x6 in place of the RVT BUFx4 and the hold buffer at its
pin), though two RVT hold buffers still stand on its trunk.

The flow's own final report read setup +21.5 ps and hold +9.9 ps in ``func``; the chains hold
934 SLVT buffers and repair added 1,645 hold buffers (2,579 in all, against 2,627 in release 1.1).

Not run: the whole sign-off on this layout (only the ``timing`` group); ``shift`` and ``mbist``
were read from the same group's tables only.
