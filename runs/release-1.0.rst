Release 1.0 (signoff-c4-9, views-2, release-1.0)
================================================

Release 1.0 is commit 9619ace. It holds the last-tile bypass, the sequencer's
clear of run r28-clear-1, the bench's interval checks and gap sweep of run tb-gap-1 and the
self-tests of the hand-off scripts. Three runs were made on 2026-12-24 in one clean clone of
that commit, one after another, with 8 jobs (the flow's own stages on 4 threads).

* signoff-c4-9: ``make signoff THREADS=8 SIGNOFF_ARGS=--record``, the rebuild from synthesis to
  GDS, ``signoff run signoff/rdo_lane.toml -j 8 --record`` and our own checks. 59 minutes,
  exit 0, at most 30 GB in use.
* views-2: ``make views THREADS=8`` on the same database. 23 minutes, exit 0.
* release-1.0: ``signoff run signoff/rdo_lane.toml --release -j 8 --out build/so_release``.
  46 minutes, exit 0.

Both sign-off runs gave SIGNOFF PASS, and nothing was listed in ``signoff/pending``::

  signoff-c4-9
  PASS  lock 2/2, size 2/2, placement 4/4, structure 7/7, grid 7/7, design 14/14, bench 15/15,
        coverage 3/3, lvs 7/7, equiv 6/6, crossings 9/9, rtl 6/6, parasitics 3/3,
        electrical 19/19, slack 63/63, corners 14/14, macros 15/15, power 4/4, ir 2/2,
        gatesim 22/22, exceptions 3/3, constrained 26/26, clocks 24/24, sdc 30/30,
        routing 6/6, drc 3/3, mutants 2/2, goals 5/5
  N/A   record       32 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS rdo_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

  release-1.0 (--release)
  PASS  the same 28 checks, with the same figures
  PASS  record       34 of 34 items passed, 0 s
  SIGNOFF PASS rdo_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make views`` ended in ``views: 0 items failed`` and ``the pin order table of
doc/integration.rst matches the final DEF``. Each model was at most 0.4 ps optimistic against the
netlist at its corner (shift at SS; 0.1 ps in ``func`` and ``mbist``), and the stand-alone
constraints equal the project's within 0.0 ps at every sampled port.

=============================  ==================  ====================================
figure                         signoff-c4-8        signoff-c4-9 (release 1.0)
=============================  ==================  ====================================
commit                         14bcfed             9619ace
synthesized cells (sign-off)   132,280             132,152
utilization at placement       62.4%               62.6%
setup at SS                    +1.7 ps             +19.1 ps (flow +5.9 ps)
hold at FF                     +6.6 ps             +8.0 ps (flow +7.7 ps)
port skew at SS, ``clk``       not noted           13.2 ps (at most 37.05), 0 of 364 over
power, workload at TT          287.6 mW            288.7 mW
static IR, VDD / VSS           not noted           1.30% / 1.48% (at most 1.5% each)
16x16 and 32x32 intervals      2,048, 539 cycles   2,048, 539 cycles
coverage, lines and branches   not noted           99.7%, 98.5%
mutants, all and control       both bars pass      86.7% (26 of 30), 85% (17 of 20)
=============================  ==================  ====================================

Our own checks on the signoff-c4-9 build all passed: floorplan (62.6%, outline, halos, pin
sides, orientation, layers, 16 chains of 2,113 to 2,114 flops, every scan flop on a chain), SLVT
0% (0 of 139,045 standard cells), the scan shift simulation (16 of 16 chains, 0 bits wrong), the
four-state reset check on the RTL and the placed netlist (8 of 8 each), the route check (7 of 7,
no router marker) and the BIST read path (2,304 of 2,304 read-data pins straight into their
capture flops).

Setup gained 17 ps against signoff-c4-8. The worst paths there were ``md_threshold`` inputs into
their pin flops, each behind three hold buffers, with the flops' clock 70 ps before the mean
arrival that the input budget counts from. The sequencer's change moved the layout, and the flow
now reads +22.6 ps on those paths, while its worst path is an inverse-engine gather window flop.
The flow reads setup 13 ps lower than sign-off here, and its ECO stage, whose own extraction read
+22.6 ps, swapped no cell. Why the ECO session and the final report disagree was not traced.

Not run or left open: the mutant check of the release run left one new survivor, the early
flag's clear inverted where it feeds the bypass flag. Reasoning shows that it cannot change a
port (run mutant-clear-1, which also adds a count of same-cycle reads in the two-port models
that catches the clear inverted as a whole); that change came after the release and is not in
9619ace. DRC and LVS were not
run on the hand-off folder, whose GDS is the flow's GDS that sign-off checked. The macros' GDS
cells are empty, since the kit has no layout of them.

A later check of the release from a clean clone
-----------------------------------------------

The record that ``--record`` wrote was committed only after these runs, in 95a164a, so commit
9619ace still holds the record of signoff-c4-8. The release run above compared against the
uncommitted file in the same clone. ``make signoff THREADS=8`` in a new clean clone of 9619ace,
on another machine, gave every figure of signoff-c4-9 and then::

  FAIL  record       33 of 34 items passed
        fail wire_length_um: 8.5913e+05, recorded as 8.2921e+05 (within 1.66e+04)
  SIGNOFF FAIL rdo_lane (not signed off): 28 passed; failed: record

So 9619ace does not sign off from its own checkout. The design is unchanged, and release 1.0.1
is the first commit that holds its own record (``runs/release-1.0.1.rst``). The release procedure
in the Build chapter now orders the steps so that the record is committed before the clean-clone
runs. The tag ``v1.0`` named here before stood only in the working clone and is not part of the
repository, so no release is named by a tag.
