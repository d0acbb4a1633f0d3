Whole sign-off of the last-tile bypass (signoff-c4-8)
=====================================================

``make signoff THREADS=6 SIGNOFF_ARGS=--record`` ran in a clean clone of commit 14bcfed, which
holds the last-tile bypass of run interval-32x32-a2. It rebuilt the lane from synthesis to GDS,
ran ``signoff run signoff/rdo_lane.toml -j 6 --record`` and our own checks, in 76 minutes with
exit 0.

::

  PASS  lock 2/2, size 2/2, placement 4/4, structure 7/7, design 14/14, grid 7/7, coverage 3/3,
        equiv 6/6, lvs 7/7, bench 14/14, crossings 9/9, rtl 6/6, parasitics 3/3,
        electrical 19/19, corners 14/14, slack 63/63, power 4/4, ir 2/2, macros 15/15,
        gatesim 20/20, routing 6/6, drc 3/3, mutants 2/2, exceptions 3/3, constrained 26/26,
        clocks 24/24, sdc 30/30, goals 5/5
  figures: ... synth_cells=1.3228e+05 ... power_mw=287.59 setup_slack_ns=0.001681
        hold_slack_ns=0.006596 ... interval_16x16_all_types=1024 interval_32x32_dct=269.5
  SIGNOFF PASS rdo_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
        record

This is the first SIGNOFF PASS of the lane. The 32x32 goal passes at 539 cycles (269.5 scaled,
at most 270). Our own checks on the same build passed: floorplan (62.4%, 16 chains of 2,113 to
2,114 flops), SLVT 0%, scan shift (16 of 16 chains, 0 bits wrong), the four-state reset check on
the RTL and the placed netlist, the route check (7 of 7) and the BIST read path (2,304 of 2,304).

=============================  ==================  ==================
figure                         signoff-c4-7        signoff-c4-8
=============================  ==================  ==================
synthesized cells              131,650             132,280 (sign-off's count)
setup at SS                    +7.1 ps             +1.7 ps
hold at FF                     +9.7 ps             +6.6 ps
power, workload at TT          286.8 mW            287.6 mW
32x32 DCT interval             548 cycles          539 cycles
mutants                        90%, 85% caught     4 survivors (all) and 3
                                                   (control), both bars pass
=============================  ==================  ==================

Setup passed by 1.7 ps only. The five worst paths are ``md_threshold`` inputs into their pin
flops at the north edge, each with three hold buffers, and each flop's clock arrives about
70 ps before the mean arrival that the input budget counts from. The flow read +8.4 ps on
them. The mutant check's new survivor is that of interval-32x32-a2 (bit 2 of the height compare
in ``tile_bypass``), which the bench of this commit could not yet catch.

This run is not on the release commit: the gap run of tb-gap-1, which came after, found a
missed cycle in the sequencer's clear (run r28-clear-1), so the RTL changed once more.
``make views`` was not run on this build.
