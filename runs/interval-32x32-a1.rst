32x32 interval, first attempt: column release by countdown (interval-32x32-a1)
================================================================================

A sustained 32x32 DCT_DCT stream ran at one candidate every 561 cycles at four
columns, against 540 (270 scaled). The cycle trace of ``scripts/interval_trace.py``
(``tb/rdo_lane_trace.sv`` bound into the lane, on ``+test=workload``) showed why:
both engines spent 512 cycles per candidate on their row and column pass and
were idle for one 49-cycle row tail each, since the column pass waited for
every row to be written and no other work was ready. The next candidate's work
waits for a residual half, and that loop (first input beat of candidate n to
the first input beat of n+2) takes about 995 cycles without contention, so the
halves were not the limit. Starting only the forward column pass early, as
design review R19 had it, would have left the inverse engine at 561 on its own
(R21).

Both column passes are now released by a countdown from a fixed point of their
row pass, the grant of the candidate's last row job (forward) or the issue of
the row pass (inverse). Feeds, engines and result units never stall, so the
first column's read of the last row pair then comes in the first cycle after
that tile is written, or in the inverse transpose after the last write into its
word (R22). The change was reviewed before it was built, and its findings are
R21 to R27 of the design review. It changes ``rtl/`` within the frozen outline
and is rebuilt by the flow from synthesis, as for this goal the RTL may change.

================================================================  ======  =====
Trace of the steady 32x32 candidates (mean cycles)                Before  After
================================================================  ======  =====
interval between ``md_`` results                                  561     548
forward row tail, last row beat in to first column beat in        50      32
inverse row tail, last row beat in to first column beat in        50      37
inverse engine idle per interval                                  49      36
forward column pass released after its last row beat in           42      24
first input beat to ``md_`` result                                1,379   1,353
================================================================  ======  =====

The after column of the trace comes from a build of the change before its
last two fixes (the ready row pass first, R27, and the entry moving with the
load, R26); the bench on the final commit gives the same 548 cycles, and the
trace was not repeated on it.

Every other size keeps its interval or gets shorter: 16x16 stays at 2,048
cycles, 16x32 and 32x16 go from 561 to 547, 8x32 from 308 to 300 and 32x8 from
305 to 293. A first build raised 8x8, 4x16 and 16x4 from 507, 507 and 496 to
516, because an early column pass went ahead of the next type's row pass; a
column pass released early now lets a ready row pass go first (R27).

What was run on commit f0daf31 (the bench and the layout) and on the commits
after it that only touch documents:

* ``tb/run.sh`` with its ten default runs and the selftest: 11 passed
  (12.3 s of Verilator runs against 40 s). The new checks are on in every
  run: tile order and read-after-write in the row-result store and both
  transposes, keyed by owner; no read and write of one word in one cycle in
  the two-port collars; row job timing at the forward engine input; no abort
  of a forward row line; rows written never before their release. Before the
  countdown's entry moved with its load, ``+test=aborts``, ``+test=stress
  +seed=2`` and ``+test=reset +seed=1`` failed the transpose check, and a
  first inverse constant failed the collar check at 4x8 in ``+test=random
  +seed=1`` (a 4-wide word holds four row pairs).
* ``make lint``: clean.
* ``THREADS=4 make gds``: synthesis 131,689 cells and 33,594 registers
  (route-c4-5: 129,457 and 33,549). The placed design fills 62.1% of the
  frozen core and ``make check-floorplan`` passes every rule (16 chains of
  2,099 flops). Placed timing +14.6 ps, behind the tree +0.4 ps, global route
  +16.1 ps, final extracted +10.1 ps setup at SS and +8.9 ps hold at FF in
  ``func`` and ``mbist`` (``shift`` +2,236.6 ps and +8.9 ps). Global routing
  used 19.5% of the tracks and ended with no overflow, the router left 0
  markers, and ``scripts/check_route.py`` passes 7 of 7. The worst setup
  paths are still the ``md_threshold`` pins; the worst internal one through
  the new logic is the inverse countdown's load (``load_entry`` to
  ``release_count``) at +23.1 ps.

* ``signoff run signoff/rdo_lane.toml --only coverage,mutants --out
  build/so_fn -j 4``: coverage passes (3 of 3 items); mutants pass both bars,
  27 of 30 caught and 17 of 20 in control logic, as in signoff-c4-5. The six
  survivors lie outside the changed logic (``line_tag`` of the inverse engine,
  clock enables of the quantizer result, the candidate counter's carry, the
  ``md_`` port's result register, ``follow_active`` and the quantizer's
  written flag) and still want better tests.
* ``tests/unit/release/run.sh``: every variant fails the workload.
  ``forward_early`` and ``forward_swap`` fail the row-result store's tile
  check (the swap, 12 cycles late at 8x32, also fails the sequencer's check
  that rows are never all written before their release), ``inverse_no_word``
  fails the collar's same-word check, and ``inverse_early`` fails the same
  collar check before the transpose's tile check can. The first run of the
  script had the two early variants a cycle late instead of early, and they
  passed; the script was corrected and those variants run again. The
  expected messages of ``inverse_early`` and ``forward_swap`` were widened to
  the check that fired first, after those runs, and the script was not run
  again as a whole.

Open or not run:

* The goal is still missed, 548 cycles (274 scaled) against 540, and stays in
  ``signoff/pending``. The release cannot go below the engine's latency for
  the last row pair: 32 and 37 cycles of the tails stay exposed, and 540 needs
  9 more cycles off the inverse tail and 4 off the forward one.
* The whole sign-off, gate simulation, the equivalence proof, the four-state
  runs (``--four-state``), static IR and the datapath unit bench
  (``tests/unit/datapath/run.sh``, whose stand-in engine now takes the real
  latency) were not run on this build.
* Only this first attempt was made. A second one, needing a new review,
  would take its data from a write in flight or shorten the engine's latency
  for the last row pair.
* The release reaches zero slack at 32x32 in the workload in both engines; in
  ``+test=random +seed=1`` it reaches zero at every size in the inverse engine
  and at nine of the fourteen in the forward one (not at 4x8, 8x4, 8x16, 16x32
  and 32x16, whose smallest slack was 1 to 12 cycles).
* The tile markers are keyed by sequence number or tag, which come back after
  four candidates, so a read of a pass before its first write would still pass
  when the same tag last wrote that half or region.
