Bench: same-cycle reads at the two-port macros (mutant-clear-1)
===============================================================

The mutant check of the release run (release-1.0) left one new survivor, the
early flag's clear condition of design review R28 inverted in the logic of
``entry_irow_bypass``. Only the RTL's assertions had seen the effect of a wrong
clear in ``+test=gap``, and the sign-off bench runs without them, while the
models answer a read of a word written in the same cycle with the old word.
The bench now binds a monitor into every instance of the two-port models that
counts such reads, and a run whose count is not zero fails.

What was run, after commit 9619ace:

* ``tb/run.sh``: 12 passed, 0 failed. ``tb/run.sh --four-state "+test=gap"
  "+test=bist"``: 4 passed.
* The sequencer's clear inverted as a whole (sed on a copy of the RTL), the
  bench built with ``--no-assert`` and run on ``+test=gap``:
  ``ERROR cycle 207225 (153553.876 ns): 16 reads of a two-port macro word in
  the cycle it was written, the first in
  rdo_lane_tb.dut.u_inv_transpose.g_bank[2].u_sram.u_macro.u_collisions, word
  30 at 50498000``, then ``BENCH FAIL``.
* ``signoff run signoff/rdo_lane.toml --only bench,mutants --out
  build/so_mut2 -j 4``: bench 15 of 15, mutants 2 of 2. Survivor 9 is still
  alive. The draw inverts the condition only where it feeds the bypass flag,
  which differs from the RTL only in the cycle before a countdown's end in
  which another row pass loads. The bypass flag is then set while the early
  flag stays clear, and nothing reads it before the entry is reused, so the
  mutant cannot change a port (Verification chapter, Surviving mutants). The
  check's proof did not decide it within its time.

``tests/unit/infra/run.sh`` could not run from a clean build folder (no
``mkdir`` of its log folder) and now does. Its ``sram`` test then fails 3 of 3
seeds, because it reads a word in the cycle of its write, which the collars'
same-word check added with the column release stops. It stands in
``signoff/pending`` under a key of our own. The other 13 tests pass (39 runs).
Not run: the whole sign-off on this bench.
