Bench: interval targets and the R28 gap sweep (tb-gap-1)
=========================================================

The workload printed ``interval_32x32`` and ``interval_16x16`` but compared
neither with the Throughput section of the specification, so a mutant that
gave 32x32 the inverse countdown without the bypass's gain survived with every
result right (interval-32x32-a2). The workload now fails when
``interval_16x16`` exceeds 1,100 cycles or ``interval_32x32`` 270 cycles, each
scaled by 8 / ``rdo_pkg::COLUMNS`` (2,200 and 540 at four columns).

No bench run reached the window of design review R28, a short row pass issued
in the cycle in which a 32x32 inverse countdown ends or the cycle before. The
new run ``+test=gap`` sends a 32x32 DCT_DCT candidate and then a short one at
every gap from 505 to 540 cycles after the last 32x32 beat, from an idle lane,
for 4x4, 4x8 and 8x4 DCT_DCT and for a 4x4 whose every type aborts. Its case
``gap`` is written by ``tests/gen_lane_cases.py``. With gaps of 0 to 500 the
short row pass always issued when the 32x32 row pass ended, 26 cycles before
the countdown's end, because the short candidate was ready and waiting. The
range was found with ``tb/rdo_release_probe.sv`` bound into the bench.

The run reaches the window, and it fails on the unchanged RTL. When the short
row pass issues in the cycle before the countdown ends, its countdown load
falls in the cycle in which the 32x32 entry's early flag is set. The clear
asks for the entry's bypass bit, which is set only in that same edge, so the
flag stays set and the 32x32 column pass follows the short row pass
unserved. A row pass issued in the cycle the countdown ends is cleared as it
should be. The RTL is left as it is and the run is listed in signoff/pending.

==================  ================================  =========================================
Short candidate     Gap with the issue one cycle      Checks that fire at that gap
                    before the end (then at the end)
==================  ================================  =========================================
4x4 DCT_DCT         529 (530)                         sequencer R28 check, transpose tile check
4x8 DCT_DCT         517 (518)                         sequencer R28 check, collar same-word check
8x4 DCT_DCT         521 (522)                         sequencer R28 check, collar same-word check
4x4, all aborting   517 (518)                         sequencer R28 check, transpose tile check
==================  ================================  =========================================

With ``+verilator+error+limit+100000`` the run goes on past the checks and ends
in ``BENCH PASS``: every ``md_`` result and packet matched the model, although
two 32x32 candidates alternate so that a read of the previous owner gives
other data. So only the RTL's assertions show the fault.

What was run, on commit b86419f:

* The mutant, applied with sed to a copy of ``rtl/rdo_sequencer.sv`` (bit 2 of
  the height inverted in ``tile_bypass`` inside ``inverse_release``), and
  ``+test=workload``: ``FIGURE interval_32x32 548`` and
  ``ERROR cycle 18029 (13359.860 ns): interval_32x32 548 cycles, the target is
  540 at 4 columns (270 at 8)``, then ``BENCH FAIL``. The RTL was not changed.
* ``tb/run.sh``: 11 passed, 0 failed, 1 listed miss (``test=gap``), 14.8 s of
  Verilator runs against 40 s. ``interval_16x16`` 2,048 and
  ``interval_32x32`` 539, as before.
* ``+test=gap`` with the probe, gaps 505 to 540: the lines
  ``probe: short row pass issued in the cycle before the 32x32 countdown ends``
  and ``Assertion failed in rdo_lane_tb.dut.u_sequencer: early 32x32 column
  pass not behind its own row pass`` at the four gaps of the table, 7.0 s.

* ``tests/unit/release/run.sh inverse_no_clear`` (now on ``+test=gap``):
  ``inverse_no_clear: failed as it should in +test=gap (1 x 'early 32x32
  column pass not behind its own row pass')``. It stops at the same 4x4 gap
  as the unchanged RTL, so this does not tell the variant from the RTL.

Not run: ``tb/run.sh --four-state "+test=gap"`` and the sign-off mutant check
(``signoff run ... --only mutants``), both left out for time. The RTL fault is
open, and the run stays a listed miss until the clear also covers a load in
the cycle in which the flag is set.
