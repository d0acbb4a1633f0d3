Sequencer: the early flag's clear for a row pass issued the cycle before (r28-clear-1)
======================================================================================

Run tb-gap-1 showed that the clear of design review R28 missed one cycle. A short row pass
issued in the cycle before a 32x32 inverse countdown ends loads its own countdown in the cycle
that sets the 32x32 entry's early flag. The clear asked for the entry's bypass bit, which is set
only by that same edge, so the flag stayed set and the 32x32 column pass could follow the short
row pass without its held tile. The clear now also takes a load that meets the countdown's end
of a bypassed release, and then the flag is not set at all. The column pass waits for its rows to
be written, as for any release that another row pass overtook.

What was run, on commit 4f992cb (the fix with its bench and variants):

* ``tb/run.sh``: 12 passed, 0 failed, 0 listed misses, 19.4 s of Verilator runs against 40 s.
  ``+test=gap`` passes, ``interval_16x16`` is 2,048 and ``interval_32x32`` 539, as before.
* ``tb/run.sh --four-state "+test=gap" "+test=workload"``: 4 passed.
* ``+test=gap`` with ``tb/rdo_release_probe.sv`` bound in: all eight window lines (four short
  row passes in the cycle before the countdown's end, four in the cycle of the end), no
  assertion, ``BENCH PASS``.
* ``tests/unit/release/run.sh``: 10 of 10 variants fail as they should, among them
  ``inverse_no_clear`` (no clear) and ``inverse_late_clear`` (the clear as it was), both on
  ``+test=gap`` with ``early 32x32 column pass not behind its own row pass``.
* ``make gds`` (4 threads): 132,188 synthesized cells, 33,833 registers, 62.6% at placement,
  router clean, flow slack +5.9 ps setup at SS (an inverse-engine gather window flop) and
  +7.7 ps hold at FF; ``make check-floorplan`` and ``make check-route`` pass.
* ``signoff run signoff/rdo_lane.toml --only slack --out build/so_slack -j 4`` on that build:
  slack passes (63 of 63), setup +19.1 ps at SS, hold +8.0 ps at FF.

=======================  =======================  =======================
figure                   14bcfed (signoff-c4-8)   4f992cb (this run)
=======================  =======================  =======================
synthesized cells        132,312                  132,188
utilization, placement   62.4%                    62.6%
flow setup at SS         +8.4 ps                  +5.9 ps
sign-off setup at SS     +1.7 ps                  +19.1 ps (``--only slack``)
sign-off hold at FF      +6.6 ps                  +8.0 ps (``--only slack``)
32x32 interval           539 cycles               539 cycles
=======================  =======================  =======================

The sign-off's worst setup path at 14bcfed was an ``md_threshold`` input into its pin flop,
whose clock arrives 70 ps before the mean arrival that the port budget counts from. Here the
flow's worst path moved into the inverse engine's gather window, while the flow read +22.6 ps on
the ``md_threshold`` paths. Not run on this build: mutants, coverage, gate simulation and
equivalence, which the whole sign-off of the release covers.
