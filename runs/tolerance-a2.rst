Clock tolerance, attempt 2 (tolerance-a2)
=========================================

Attempt 1 (run tolerance-a1) left the ``md_`` inputs' hold 4.9 ps short of 25 ps at sign-off.
On every ``md_`` pin the setup at SS plus twice the hold at FF stayed between 77 and 81 ps,
because a chain buffer costs about two ps of setup for each ps of hold, and the best split gives
a third of that to each side. The chains were sized on the placement's estimate, and extraction
then took 2 to 7 ps of setup and gave 1 to 3 ps of hold, by a different amount in each layout.
This attempt raises that sum and balances the two sides on the extracted layout.

Changes
-------

* The 40 ``md_`` pin flops become SLVT SDFHx2. On the routed layout of attempt 1, with every
  other cell unchanged, the setup plus twice the hold of the worst pin read (ps)::

    SDFHx1 LVT (synthesis) 73.3   SDFHx2 LVT 72.9   SDFHx3 LVT 76.7   SDFHx4 LVT 77.6
    SDFHx1 SLVT 78.6   SDFHx2 SLVT 80.4   SDFHx4 SLVT 76.6   SDFHx1 RVT 72.0   SDFHx4 RVT 69.0

* The input buffers of the budgeted inputs become SLVT of the same size. Repair had left some of
  them RVT BUFx2 (29 ps at SS for 13 ps at FF).
* The chains are built to leave setup in hand (12 ps over hold at the placement's estimate), and
  the ECO's search, on the extracted layout, turns chain cells from SLVT into LVT one at a time
  while that raises the smaller of setup and hold. A swap keeps the cell's size and pins, so no
  wire moves, and gives about 1.1 ps of hold for 4.5 ps of setup.

Layouts on the way
------------------

* Pin flops resized, chains balanced on the placement's estimate with setup 1 ps over hold: the
  sum rose to 86 to 89 ps, but extraction took 6.7 ps of setup and gave 3.0 ps of hold (medians),
  so the hand-off netlist read setup 23.0 and hold 26.8 ps.
* Chains built in LVT with hold in hand, for the ECO to turn into SLVT: the ECO balanced them,
  but the LVT chains and an RVT input buffer cut the sum to 76 to 81 ps, and both sides read
  23.6 ps.

Result
------

The last layout, on the hand-off netlist with its SPEF (``make port-paths``), ``func``, ps:

=================  ====================  ====================
Ports              tolerance-a1          tolerance-a2
                   (setup SS / hold FF)  (setup SS / hold FF)
=================  ====================  ====================
``res_`` inputs    81.0 / 33.1           72.6 / 41.5
``coef_ready``     43.7 / 39.1           38.3 / 41.0
``md_`` inputs     25.4 / 21.0           29.5 / 28.7
AHB inputs         986.7 / 25.2          992.9 / 41.1
=================  ====================  ====================

The ``md_`` sum is 89 to 92 ps. The ECO's session read the ``md_`` pins within 1 ps of the
hand-off netlist (setup 0.9 ps lower, hold 0.3 ps lower, medians), so the balance it strikes
holds. It turned 937 chain cells into LVT, all of those on the ``res_`` and AHB inputs, whose
setup is plentiful, and one to three on each ``md_`` pin. The chains hold 1,126 cells (870 LVT
BUFx4, 67 LVT BUFx2, 30 SLVT BUFx4, 159 SLVT BUFx2), repair added 1,609 hold buffers, and the
final netlist has 421 SLVT cells of 141,991 standard cells. The flow's final report read setup +17.4 ps and
hold +7.1 ps in ``func``; the router left no marker.

Sign-off
--------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a clean clone of 783898e (run signoff-c4-15)
gave SIGNOFF PASS with 28 checks passing. Worst slack of each group at sign-off, ps:

=================  =====================  =====================
Ports              release 1.1            signoff-c4-15
                   (setup SS / hold FF)   (setup SS / hold FF)
=================  =====================  =====================
``res_`` inputs    66.3 / 23.6            75.7 / 39.7
``res_ready``      163.8 / 82.9           143.1 / 94.6
``coef_ready``     16.5 / 41.9            43.4 / 40.4
``coef_`` outputs  161.8 / 62.1           165.6 / 56.8
``md_`` inputs     9.5 / 15.4             30.5 / 28.0
``md_`` outputs    69.2 / 47.9            68.9 / 58.4
AHB inputs         967.8 / 8.7            989.3 / 40.7
AHB outputs        339.0 / 99.2           365.2 / 97.6
``scan_in``        4077.0 / 33.6          4048.1 / 44.4
``scan_out``       4057.7 / 75.2          4048.0 / 72.2
=================  =====================  =====================

``mbist`` reads the same as ``func``, and ``shift`` the same hold. ``clk`` may arrive 28.0 ps
later and 30.5 ps earlier in ``func`` and ``mbist`` (56.8 ps earlier in ``shift``), ``hclk``
40.7 ps later and 97.6 ps earlier in every mode, so the tolerance of 25 ps holds on both sides.
Inside the lane setup is +23.1 ps and hold +7.1 ps, power 195.46 mW at TT and static IR 1.09%.
The routed lane has 141,991 standard cells. Sign-off's port skew figure is 22.8 ps, which is the
``clk`` port registers' skew in ``shift`` at SS (394 registers, at most 250 ps). In ``func`` and
``mbist`` the same measure reads 19.9 ps at SS over 364 registers, against 37.05 ps.

A third attempt was not needed.
