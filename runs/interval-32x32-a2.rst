32x32 interval, second attempt: last-tile bypass (interval-32x32-a2)
=====================================================================

After the column release of interval-32x32-a1 the sustained 32x32 DCT_DCT
stream ran at 548 cycles against 540 (270 scaled). The cycle trace
(``scripts/interval_trace.py --size 32x32`` on ``+test=workload``) showed both
engines saturated by their two passes and idle for the rest of one row tail
each, 31 cycles forward and 36 inverse. The release was at zero slack in both
engines for every steady candidate and at no other size. What was left of each
tail is the engine's latency for the last row pair plus the way from the
engine's output back to its input through the buffer: the result register, the
write, the write-to-read cycle and the six-cycle read path, and in the inverse
transpose three more cycles for the rest of the 64-bit word (design review
R22). So the critical beat, the eighth of the first column, entered the engine
8 cycles (forward) and 11 cycles (inverse) after the tile it needs left it.

That beat needs only four samples of that tile (rows 2 and 3 of columns 0 and
1). Each result unit now keeps a copy of them, loaded in the same edge as its
own data register, and the feed puts them into the engine input register in
place of the buffer's rows, so the beat can enter the engine two cycles after
the tile left it. The banks holding those rows are not read by that beat. Only
32x32 uses it, and the release constants take the gain from the same
constants (6 cycles forward, 9 inverse: counts 42 -> 36 and 289 -> 280). The
mechanism, its hazards and the review's findings are rows R28 to R33 of the
design review. The review found that a short row pass of another candidate,
issued as a 32x32 countdown ended, could let the shortened column pass follow
it without the held copy (R28). A later row pass now clears such an early
flag, and a sequencer check ties every early 32x32 pass to its own row pass.

==========================================================  ======  =====
Trace of the steady 32x32 candidates (mean cycles)          Before  After
==========================================================  ======  =====
interval between ``md_`` results                            548     539
forward row tail, last row beat in to first column beat in  32      26
inverse row tail, last row beat in to first column beat in  37      28
forward engine idle per interval                            31      25
inverse engine idle per interval                            36      27
first input beat to ``md_`` result                          1,353   1,335
==========================================================  ======  =====

The before column is main at be70f98, the after column commit 62c2320 (the
bypass with the review's fixes; commit 172ae83, before them, gave the same
figures). The release reaches zero slack at 32x32 in both engines (7 of 8
forward passes, 8 of 8 inverse), and the trace counts 16 beats per engine
that take the held copy, two per candidate. Every other size
keeps its interval: 16x16 2,048, 16x32 and 32x16 547, 8x32 300, 32x8 293, and
the small sizes as before.

What was run on commit 62c2320:

* ``tb/run.sh``, its ten default runs and the selftest: 11 passed (16.4 s of
  Verilator runs against 40 s), ``interval_16x16`` 2,048 and
  ``interval_32x32`` 539, every other interval as before. The new checks are
  on in every run: a beat that
  takes a held copy finds there the tile of its own pass (and, forward, one
  loaded after its candidate's last row job was granted), the buffers' tile
  checks ask for the other row pair only, and an early 32x32 inverse column
  pass follows its own row pass.
* ``tests/unit/release/run.sh``: 8 of 8 variants fail as they should.
  ``forward_early`` and ``inverse_early`` (a cycle earlier than the bypass
  allows) fail the feeds' held-tile checks, ``forward_no_bypass`` the row
  store's tile check, ``inverse_no_bypass`` the transpose's, and
  ``inverse_held_read`` (banks read anyway) the collar's same-word check.
  ``held_swap`` (two held samples swapped) gives 40 wrong ``md_`` results and
  packets in the workload. ``inverse_no_word`` no longer fails the workload,
  since 32x32 does not wait for its word any more, so it runs on
  ``+test=random +seed=1``, where it fails the collar check.
* ``make lint``: clean.
* ``THREADS=4 make gds``: synthesis 132,312 cells and 33,833 registers
  (interval-32x32-a1: 131,689 and 33,594). The placed design fills 62.4% of
  the frozen core and ``make check-floorplan`` passes every rule (16 chains of
  2,113 or 2,114 flops). Final extracted timing +8.4 ps setup at SS and +8.0
  ps hold at FF in ``func`` and ``mbist`` (``shift`` +2,209.9 ps and +8.0
  ps). Global routing used 20.05% of the tracks with no overflow, the router
  left 0 markers, and ``scripts/check_route.py`` passes 7 of 7. The worst
  setup paths are still the ``md_threshold`` pins (+8.4 ps) and the inverse
  engine's gather stage (+9.0 ps). A timing query on the final database gives
  the worst setup slack into the new logic: the inverse feed's engine input
  register +152.2 ps, the forward one +111.4 ps, the held copies +131.2 ps
  (inverse) and +96.9 ps (forward), the sequencer's early flags +106.1 ps and
  the row store's read enables +105.7 ps.

* ``signoff run signoff/rdo_lane.toml --only coverage,mutants --out
  build/so_fn -j 4``: coverage passes (3 of 3 items), mutants pass both
  bars (2 of 2 items). Seven mutants survive. Six are those of
  interval-32x32-a1 (``line_tag`` of the inverse engine, the quantizer
  result's clock enable and written flag, the candidate counter's carry, the
  ``md_`` port's result register, ``follow_active``). The new one lies in the
  new logic: bit 2 of the height compare in ``tile_bypass`` inverted where
  the sequencer loads the inverse countdown, which gives 32x32 the slower
  constant without the bypass's gain. The results stay right, so only a
  check of ``interval_32x32`` against its 540 cycles in the bench would catch
  it. That better test is not written yet.
* ``tests/unit/datapath/run.sh``: 0 of 5 passed on this build. Its stand-in engine
  failed on main at be70f98 in the same way (the collar's same-word check in
  the inverse transpose in every test, and the row store's tile check in
  ``sizes``, where this build fails the forward feed's held-tile check
  instead), so the stand-in does not keep the real engine's output timing
  that the releases count on. It is a listed miss of this bench, not of the
  change, and was not mended here.

Open or not run:

* No bench run reaches the window of R28. A variant without the clear
  (``inverse_no_clear``, built on request only) passed every default case and
  25 seeds each of ``random``, ``stress`` and ``reset``, so the sequencer's
  check has not been seen to fire. A directed run that sweeps the gap before
  a small candidate after a 32x32 one is missing.
* The goal is met by one cycle (539 against 540). The interval figure of the
  workload is the only check that a slower bypass (a cycle later, still
  correct) would fail, and the bench does not compare it with the goal (see
  the surviving mutant above). Only a whole sign-off run checks the goal.
* The inverse owner check compares tag and entry only; no load flag as on the
  forward side.
* The whole sign-off and the scan shift simulation were not run on this build.

After the merge
---------------

On the same build, ``signoff run signoff/rdo_lane.toml --only gatesim,equiv -j 6`` passed both
(``gatesim 20 of 20``, ``equiv 6 of 6``). On main after the merge, ``tb/run.sh --four-state``
passed 21 of 21 (``FIGURE interval_32x32 539``), ``tests/unit/release/run.sh`` 8 of 8, and CI on
a clean clone of commit e65dec8 passed in 26 minutes (flow through detailed routing, early
sign-off, equivalence of the final netlist, bench, coverage and mutants). The datapath bench's
stand-in engine put its beats out one cycle after the real engine's latency, because its output
is registered; with that cycle taken off it passes 5 of 5 and also gives 539 cycles at 32x32.
