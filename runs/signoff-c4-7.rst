Whole sign-off of the column release and the new grid (signoff-c4-7)
=====================================================================

``make signoff THREADS=6 SIGNOFF_ARGS=--record`` ran in a clean clone of commit fee4bb9, which
holds the column release of run interval-32x32-a1 and the power grid of run ir-c4-2. It rebuilt
the lane from synthesis to GDS, ran ``signoff run signoff/rdo_lane.toml -j 6 --record`` and our
own checks, in 75 minutes with exit 0, and rewrote ``runs/signoff.csv``. ``make views`` then ran
in the same clone on the same database (20 minutes, ``views: 0 items failed``).

::

  PASS  lock 2/2, size 2/2, placement 4/4, structure 7/7, design 14/14, bench 14/14,
        crossings 9/9, coverage 3/3, grid 7/7, equiv 6/6, lvs 7/7, rtl 6/6, power 4/4,
        parasitics 3/3, electrical 19/19, corners 14/14, slack 63/63, macros 15/15,
        routing 6/6, ir 2/2, gatesim 20/20, drc 3/3, mutants 2/2, exceptions 3/3,
        clocks 24/24, constrained 26/26, sdc 30/30
  OPEN  goals        4 of 5 items passed
          fail interval_32x32_dct: 274 (at most 270) [open: listed in signoff/pending]
  N/A   record       32 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN rdo_lane (not signed off): 27 passed; open: goals; not applicable: frozen,
        antenna, rebuilt, levels, faults, record

The lane is SIGNOFF OPEN with one open item, the 32x32 interval goal at 548 cycles (274 scaled)
against 540. Every measured item passes.

=============================  ==================  ============================================
figure                         signoff-c4-6        signoff-c4-7
=============================  ==================  ============================================
synthesized cells              129,421             131,650 (sign-off's count)
setup at SS                    +12.9 ps            +7.1 ps (``md_threshold[11]`` into its pin flop)
hold at FF                     +9.7 ps             +9.7 ps
port skew at SS, ``clk``       8.8 ps              15.4 ps (at most 37.05), 0 of 364 over
power, workload at TT          286.4 mW            286.8 mW
static IR, VDD                 1.58%               1.29% (9.06 mV, an inverse-transpose macro)
static IR, VSS                 1.75%               1.44% (10.1 mV, a forward-transpose macro)
32x32 DCT interval             561 cycles          548 cycles
mutants, all and control       90%, 85%            90%, 85%
coverage, lines and branches   99.6%, 98.4%        99.7%, 98.4%
=============================  ==================  ============================================

Setup lost 5.8 ps. The worst path is still an ``md_threshold`` input into its pin flop at the
north edge (the flow read +10.1 ps on it, route-c4-5 +20.4 ps), not the new countdown logic,
which the flow puts at +23.1 ps. The layout changed around the pin flops because the column
release added 2,200 cells, and the placed design now fills 62.1% of the core.

Our own checks on the same build (``make -k checks``) all passed: floorplan (62.1%, outline,
halos, pin sides, orientation, layers, 16 chains of 2,099 flops, every scan flop on a chain),
SLVT 0%, the scan shift simulation (16 of 16 chains, no bit wrong), the four-state reset check
on the RTL and the placed netlist (8 of 8 each), the route check (7 of 7, no router marker,
+10.1 ps setup and +10.2 ps hold in the flow) and the BIST read-path check (2,304 of 2,304
read-data pins of 36 macros straight into their capture flops).

``make views`` wrote the GDS, both netlists, SPEF at SS and FF, the abstract LEF, six Liberty
models, the three stand-alone SDC files, the pin order and the scan description into
``build/handoff`` and read each back: the stand-alone SDC equals the project's constraints
within 0.05 ps at every sampled port, and each model is at most 0.4 ps optimistic against the
netlist at its corner. Not run on this build: the release run (``--release``), since the 32x32
goal is open, and DRC and LVS of the hand-off folder, whose GDS is the flow's GDS that this run
checked.
