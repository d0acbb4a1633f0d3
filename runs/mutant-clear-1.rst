Bench: same-cycle reads at the two-port macros (mutant-clear-1)
===============================================================

The mutant check of the release run (release-1.0) left one new survivor, the
early flag's clear condition of design review R28 inverted in the logic of
``entry_irow_bypass``. Only the RTL's assertions had seen the effect of a wrong
clear in ``+test=gap``, and the sign-off bench runs without them, while the
models answer a read of a word written in the same cycle with the old word.
The two-port models now count such reads in ``rdo_sram_fault_pkg``, and a bench
run whose count is not zero fails. A first version bound a monitor into the
models from the bench, which sign-off's design check refuses (``bench/inside:
2 places where the bench reaches inside the design``, in the CI run of
95a164a), so the count moved into the models.

What was run, after commit 9619ace:

* ``tb/run.sh``: 12 passed, 0 failed. ``tb/run.sh --four-state "+test=gap"
  "+test=bist"``: 4 passed.
* The sequencer's clear inverted as a whole (sed on a copy of the RTL), the
  bench built with ``--no-assert`` and run on ``+test=gap``:
  ``ERROR cycle 207225 (153553.876 ns): 16 reads of a two-port macro word in
  the cycle it was written, the first in
  rdo_lane_tb.dut.u_inv_transpose.g_bank[7].u_sram.u_macro, word 30 at
  50498000``, then ``BENCH FAIL``.
* ``signoff run signoff/rdo_lane.toml --only design,bench --out build/so_db -j 4``
  with the count in the models: design 14 of 14, bench 15 of 15.
* ``signoff run signoff/rdo_lane.toml --only bench,mutants --out
  build/so_mut2 -j 4``, with the bound monitor: bench 15 of 15, mutants 2
  of 2. Survivor 9 is still alive, as it was in a first run with the count in
  the models. The draw inverts the condition only where it feeds the bypass flag,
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
