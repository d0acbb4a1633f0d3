============
Verification
============

The lane is verified at its ports by one self-checking testbench,
``tb/rdo_lane_tb.sv``, against the reference model in ``model/``. The bench was
written from the Interface_ chapter and the reference model, not from the RTL.
It drives candidates on ``res_``, takes packets on ``coef_``, moves
``md_threshold``, reaches the register file over AHB-Lite and pulses both
resets. Every ``md_`` result and every ``coef_`` beat is compared bit for bit
with what the model expects. The sign-off command runs the bench in Verilator,
once for each run in the table below, and each run ends with ``BENCH PASS`` only
when every check in it has passed.

Cases from the reference model
==============================

``tests/gen_lane_cases.py`` draws the candidates, prices them with
``model/lane.py`` and writes one case per run family to ``tests/cases/lane/``
(``workload``, ``random``, ``tables``, ``bist``, ``reset``, ``errors``,
``aborts``, ``sequence`` and ``follow``). A case has four files that the bench reads with ``$readmemh``:

===============  ==========================================================================
File             Lines
===============  ==========================================================================
``.in.hex``      ``res_`` beats: bit 129 marks a candidate's first beat, bit 128 is
                 ``res_last``, bits [127:0] are ``res_data``
``.exp.hex``     for each candidate, every outcome it may have: an ``md_`` record (bit 131
                 set: cost, type, tags, no-winner bit, packet length, table or outcome
                 number, aborted types), followed by its ``coef_`` packet (bit 128 is
                 ``coef_last``)
``.idx.hex``     a count line, then one line per candidate: where its beats and outcomes
                 start, its group, the threshold it runs under and the sticky STATUS bits
                 it must set
``.tables.hex``  the cost tables of the case, table 0 being the reset defaults
===============  ==========================================================================

Every file starts with a line saying that it is generated, and by which
command. The generator is deterministic, so running
``python3 tests/gen_lane_cases.py`` again gives the same files.

Most candidates have exactly one outcome. Two kinds have several, and the bench
accepts only those that the Interface chapter allows.

* Table commits. A candidate whose header is taken while a commit is in
  progress may be priced with the old or the new tables. The case holds its
  result under every table, the bench notes which commits were in progress when
  the header was taken, and the tables used must never go back from one
  candidate to the next. A header taken before the COMMIT write must get the
  old tables, and one taken after COMMIT[0] has read 0 the new ones. Every
  candidate of such a case is drawn again until each table gives it a
  different ``md_`` result, so the bench can always tell which table priced it.
* ``md_threshold`` changed while a candidate is priced. When the model gives
  the same result at the lower and the higher threshold, that result is the
  only outcome. Otherwise the outcomes are no winner and every type whose cost
  is below the higher threshold, with that cost and that type's levels.

Checks in every run
===================

* Each ``md_`` result, in candidate order, against the outcomes allowed for
  the oldest candidate outstanding, and the packet against the outcome that the
  ``md_`` result chose. A packet header offered before its ``md_`` result is an
  error.
* Once ``coef_valid`` is high, ``coef_data`` and ``coef_last`` hold until the
  beat is taken.
* Between results the ``md_`` fields keep the last result, or read zero after
  a core reset or a BIST run.
* While ``rst_n`` is low, ``res_ready``, ``coef_valid`` and ``md_valid`` are
  low at every core edge. While ``hresetn`` is low, no AHB data phase completes
  (``hreadyout`` high with a transfer pending). ``hresetn`` does not stop the
  streams, since the core keeps running through a fabric reset.
* ``hresp`` is always OKAY, and no output is unknown once the resets have acted
  (this matters in the four-state simulator).
* A watchdog ends the run when no transfer has moved for 12,000 core cycles
  with work outstanding, or when the run exceeds its cycle budget.
* At the end of a run, CANDIDATES and ABORTS match the results seen since the
  last core reset.

The bench models a one-slave AHB-Lite interconnect, which drives ``hready``
from ``hreadyout`` only during this slave's data phase and holds it high
otherwise and while ``hresetn`` is low. Tasks never read the bus outputs at the
edge that wakes them. Verilator resumes such a task after the design's flops
have updated, so an ``always`` block samples the outputs at each ``hclk`` edge
and the tasks read those samples. Reset edges fall at least 100 ps away from
the edges of their own clock, so no check races a reset.

Runs
====

The sign-off command appends ``+period_ns=0.741`` to each run. The fabric clock
runs at 2.5 ns with a phase drawn from the seed.

=========================  =====================================================================  =================
Run                        What it checks                                                         Review findings
=========================  =====================================================================  =================
``+test=workload``         Sustained streams of every size with ``coef_ready`` high: 16x16 with   R1, R3, R12
                           all types, 32x32 DCT_DCT alone, and each other size with the full
                           mask. Prints ``FIGURE interval_WxH`` for every size (the mean
                           interval between ``md_`` results once the stream has settled),
                           ``FIGURE columns`` and ``FIGURE cycles``. The run fails when
                           ``interval_16x16`` exceeds 1,100 or ``interval_32x32`` 270 cycles,
                           each scaled by 8 / ``COLUMNS`` (2,200 and 540 at four columns). The
                           residuals look like prediction residuals, so the activity serves for
                           power.
``+test=random +seed=1``   64 candidates drawn from a pool of 140 (every size, random masks,      R8, R15
                           qindex, lambda and residuals, including 0 and 255 for qindex and 0
                           and 65,535 for lambda, and extreme and all-zero residuals), with few
                           gaps and stalls. Then the ``follow`` case: pairs of candidates n and
                           n+2 in one residual half, each pair sent as first, a 4x4 filler,
                           second, filler, so that the second takes the half as soon as the
                           input reaches it. The pairs put 32x32 before 16x16, 8x8, 4x4, 16x32,
                           32x16, 8x32 and 32x8, smaller blocks before 32x32, and 32x32 before
                           32x32 (the only pair whose input may follow the SSE), with one or two
                           types; a second stream holds both halves with 32x32 and mixes sizes
                           behind them. Last, the pool probes of ``+test=pool`` for 16x32, for
                           three 32x32 and a 16x32 with DCT_DCT alone (the 16x32 winner takes
                           the last slot of 512 levels), and then for 32x32 with DCT_DCT alone,
                           which needs every granule back.
``+test=stress +seed=2``   40 candidates from the same pool with 30% gaps on ``res_valid``,       R3, R11
                           withdrawn beats, noise on ``res_data`` between beats, ``coef_ready``
                           low half the time with long low bursts, and ``md_threshold`` changing
                           every cycle under a block tag that no candidate carries.
``+test=tables``           Reset values and access rules of every register (word access,          R4, R7
                           unmapped addresses, read-only registers, IDLE and BUSY transfers, the
                           interrupt and its clearing). Three commits under sustained 16x16 and
                           8x8 traffic, one of them with a staged write that must wait until the
                           commit ends, so that the commit copies the value from before the
                           write. Every candidate is checked against the table window of its
                           header, and probes after idle commits check the table exactly. One
                           probe has IDTX alone, so its cost shows the IDTX type cost of the
                           bank that priced it.
``+test=bist``             An idle run (``FIGURE mbist_cycles`` from BIST_CYCLES), its            R5, R16, R17
                           interrupt, a second start while busy, a start inside a 32x32
                           candidate in mid-traffic with a commit during the run, a drain held
                           by ``coef_ready`` low (STATUS[4]), stuck bits in three macros (fail
                           map, first failing macro and address), a coupling fault between
                           neighbouring words of a two-port macro, and traffic after each run.
``+test=reset +seed=1``,   Both resets at their minimum length (15 ns) together and each alone    R4, R11, R18, R20
``+test=reset +seed=2``    in mid-traffic; STATUS, CANDIDATES and ID read while ``rst_n`` is
                           low; ``rst_n`` at its minimum 0 to 24 core cycles into a commit, each
                           followed by a commit in the first cycle after it; ``hresetn`` during
                           a staged write held by a commit that waits for a 16x16 candidate's
                           bank; ``hresetn`` 0 to 32 core cycles into a commit (the core
                           finishes or skips the copy, and a commit reported done must have
                           landed); ``rst_n`` in each cycle of a BIST start's crossing and
                           inside the run, then BIST in the first cycle after the reset;
                           ``hresetn`` across a BIST start; both resets around the end of a run
                           (the status return); then eight rounds from random states, each
                           cutting traffic, commits, BIST or reads with a random reset. The two
                           seeds take alternate offsets of each sweep, so together they cover
                           every cycle. An ID read follows every ``hresetn`` in its first cycle,
                           and a header is offered through every ``rst_n``.
``+test=errors``           ``res_last`` early (on the header, inside the body, one beat short),   R8
                           a final beat without ``res_last`` and the discarded beats after it,
                           size codes 14 and 15, empty effective masks, masks outside each
                           size's allowed set, reserved header bits, equal tags, and samples
                           outside -255 to 255, and ``res_last`` on the last beat of a line
                           pair, each followed by a well-formed candidate. The first two groups,
                           all in range, come with 40% gaps, withdrawn beats and noise on
                           ``res_data`` between beats, which must not set STATUS[9]. After each
                           group STATUS[10:7] must hold exactly the sticky bits set so far.
``+test=aborts``           A 32x32 DCT_DCT stream whose even candidates abort against the         R2, R13
                           threshold while the odd ones, of the same type, must win; every type
                           aborting (``md_no_winner`` and a header-only packet); a threshold
                           equal to the best cost and one above it; a threshold of another
                           block; ``md_threshold`` rising and falling in mid-type, checked
                           against the outcomes the Interface chapter allows. ABORTS is checked
                           after every group with a fixed threshold. Then the ``sequence`` case:
                           48 4x4 DCT_DCT candidates back to back under one threshold, of two
                           blocks, so that candidates that abort after their first SSE tile are
                           followed one and four places later (the same 2-bit sequence number)
                           by a winner of the same type; it runs again with ``coef_ready`` low
                           at random. The run prints how often candidate n+1 and n+4 had their
                           headers taken before n's result.
``+test=pool``             ``coef_ready`` held low from an idle lane while up to five candidates  R3, R14
                           are sent: 16x32 and 32x16 with DCT_DCT and IDTX, three 32x32 and a
                           16x32 with DCT_DCT alone (the 16x32 takes the last slot of 512
                           levels, which its packet must return), 32x32 with DCT_DCT alone, and
                           32x32 with DCT_DCT and IDTX. The results that the bounds of the
                           Interface chapter allow must come although no packet leaves, and no
                           other for 8,000 cycles. Then ``coef_ready`` takes beats up to each
                           next bound: one beat short of it no result may come, and after that
                           beat the next one must come with ``coef_ready`` low again. The bounds
                           fall at beats 65 and 129 for the fifth 16x32 and 32x32 candidates,
                           and at 124 and 253 for the fourth and fifth with two types.
``+test=gap``              A 32x32 DCT_DCT candidate, then a short one after a gap of 505 to      R28
                           540 cycles from the last 32x32 beat, from an idle lane each time,
                           for 4x4, 4x8 and 8x4 DCT_DCT and for a 4x4 with every type under a
                           threshold of 0, whose types all abort. Two 32x32 candidates
                           alternate, so that a read of a region's previous owner gives other
                           data. One gap of each places the short inverse row pass in the cycle
                           before the 32x32 release countdown ends, and the next gap in the
                           cycle it ends.
=========================  =====================================================================  =================

A COMMIT or BIST_CTRL write taken while STATUS[0] still reads 1, which it can
for up to five ``hclk`` cycles after the core leaves reset (Infrastructure
chapter, section Resets), waits for the core and is then carried out. The
bench still accepts an ignored request when STATUS shows it (STATUS[1] still
set, no BIST result) and repeats it once STATUS[0] reads 0; with the current
register file that branch is never taken.

R6, R9 and R10 are covered by synthesis, the clock-tree and routed runs and the
CI floorplan check, not by the bench.

The rule that no BIST logic sits between a macro's read-data pins and its first
functional flop (Specification, section Memories) is a property of the netlist
that the bench cannot see. Our own BIST path check (Build and test chapter,
section Our own checks) follows every read-data pin of the 36 macros through
the final netlist to a functional flop.

``+test=sequence`` and ``+test=follow`` also run alone. ``+test=gap`` takes
``+gap_first=N`` and ``+gap_last=N`` for another range of gaps. Which gaps
reach the window of R28 depends on the RTL's schedule, not on the
specification, so the range was found with ``tb/rdo_release_probe.sv``, which
is bound into the bench when it is built with that file added and prints every
short row pass issued in the cycle before or the cycle in which a 32x32
countdown ends. On the RTL of run tb-gap-1 these are gaps 529 and 530 (4x4),
517 and 518 (4x8), 521 and 522 (8x4) and 517 and 518 (the aborting 4x4), so
the range leaves at least 12 gaps on each side. With the sequencer's fix of
run r28-clear-1 the probe still reports all eight.
``tb/run.sh`` takes a run whose name is a key in the pending list as a listed
miss, which it prints as MISS and does not count as failed.

Injected faults
===============

The SRAM models take faults from ``rdo_sram_fault_pkg``: a stuck bit, or a
coupling between two words, in the macro whose instance name ends with a given
path. The bist run sets them between runs and clears them before functional
traffic resumes. The fail map index of a macro follows the BIST index of the
Specification (residual buffer 0 to 3, row-result store 4 to 11, forward
transpose 12 to 19, inverse transpose 20 to 27, coefficient buffer 28 to 35).

The two-port models also count every read of a word in the cycle in which the
word is written, in ``rdo_sram_fault_pkg``. The macro leaves such a read
undefined, while the model returns the old word, so a hazard of this kind
would otherwise leave the results right in simulation. The bench fails a run
whose count is not zero when it ends, and names the first macro, word and
time. The RTL's own collar checks see the same hazard, but only where
assertions are built in, which the sign-off bench does without. The count
lives in the models, so it also watches the netlists in gate simulation, and
the bench reaches no further into the design than the package. Built without
assertions and with the sequencer's clear of the early flag inverted as a
whole, ``+test=gap`` fails on it with 16 such reads, the first in an
inverse-transpose macro at word 30, while every result stays right (run
mutant-clear-1).

Surviving mutants
=================

The sign-off command's mutant check draws 30 mutants of the RTL and runs the
sign-off runs on each. Three survivors of earlier draws got new checks (a
two-granule slot of the coefficient pool that was never returned, now caught
by the 16x32 behind three 32x32 packets in ``+test=pool`` and ``+test=random``,
a write select of the cost tables, now caught by the IDTX-only probe of
``+test=tables``, and bit 2 of the height compare in ``tile_bypass`` inverted
where the sequencer loads the inverse countdown, which gives 32x32 the slower
constant, keeps every result right and is now caught by the workload's
interval check at 548 cycles against 540). One survivor is caught only
outside the sign-off runs: FAILMAP0 bit 3 stuck at 0 in the fabric's view of
the fail map. The top-level bench injects faults into a few macros only, and
it is locked. The infrastructure bench's ``bist_every_macro`` and
``bist_fault`` both fail on it (``read 0x018 = 0x00000000, expected
0x00000008``, on a copy of the RTL with the mutant, run lane-fixes-1), but
the mutant check runs the sign-off runs alone, so it still counts as a
survivor there. Seven survivors have no test, for these reasons:

=======================================  ===============================================
Mutant                                   Why no run catches it
=======================================  ===============================================
inverse engine line tag bit 3 stuck at   an abort only comes from SSE beats, after every
1                                        line of the type has entered the engine, so no
                                         wrong line is dropped; the rest of an aborted
                                         line only writes the pairing buffer. The RTL's
                                         own assertion fires in ``+test=aborts``, but
                                         sign-off runs without assertions
``quant_valid`` left out of the          the quantizer's activity count has already
quantizer result's clock enable          opened the same gate, so the enable never
                                         changes (equivalent)
``written`` flag reset to 1              read only at issue, which clears it first
                                         (equivalent at the ports)
``md_candidate`` loaded on every gated   differs only in the first edge after
edge                                     ``rst_n`` falls, where the Interface chapter
                                         defines no ``md_`` field
follow flag cleared a cycle late         delays a follower's last ``res_`` beat by a
                                         cycle, which the interface allows
CANDIDATES bit 23 stuck at 0             needs 2^23 results, hours of simulation
the early flag's clear condition         only the bypass flag's update sees it, in the
inverted in the logic of                 cycle before a countdown's end in which another
``entry_irow_bypass``                    row pass loads: the flag is then set while the
                                         early flag stays clear, and it is read only by
                                         the clear of a set early flag, which that
                                         countdown can no longer set (equivalent at the
                                         ports, undecided by the proof)
=======================================  ===============================================

Running the bench
=================

``tb/run.sh`` builds the bench with Verilator from ``tb/files.f``, runs every
run of the table and prints each run's verdict, time and figures, then a line
``N passed, M failed``. ``tb/run.sh --four-state`` also runs each in the four-state
simulator, and ``tb/run.sh --random-start`` adds a Verilator build whose
variables start at random values. Runs can be named on the command line, for
example ``tb/run.sh "+test=reset +seed=3"``.

With the default runs, ``tb/run.sh`` also runs ``+test=selftest`` on the case
``tests/cases/lane/selftest``, whose expected values are wrong in three places
(an ``md_`` cost, a level and a ``coef_last`` flag). That run must end in
``BENCH FAIL`` with exactly those three errors, which shows that the
scoreboard does fail on a wrong expectation. It is not a sign-off run.

The sign-off command allows 40 seconds for all runs together in Verilator, so
the cases are sized to that. Logs are in ``build/bench/logs/``.

The column passes are released before their rows are all written (Datapath
chapter), and assertions in the RTL check every read of the row-result store
and of both transposes against the last tile written by the reader's own
candidate or type, and every two-port collar for a read and a write of one word
in one cycle. ``tests/unit/release/run.sh`` builds the bench with a
release changed on purpose (a cycle early in either engine, without the wait
for the rest of the word, with width and height swapped) and requires the
workload to fail the matching check. ``scripts/interval_trace.py`` binds
``tb/rdo_lane_trace.sv`` into the lane, runs the workload with ``+trace`` and
prints where the cycles of the steady candidates of one size go, with the slack
of every column release (``--run`` traces another run, ``--size`` another
size). Neither is a sign-off run.

The unit benches under ``tests/unit/`` (arithmetic, engine, datapath,
infrastructure, release, SRAM gate, lane fixes) are run by hand, apart from the
tests that CI runs as ``make unit-regressions``. Each of those failed on a
fault of release 1.3 and passes on its mend: ``bist_restart``,
``reset_core_status`` and ``idle_commit`` of the infrastructure bench (the
previous run's BIST result after a second start, the status from before a core
reset, wait states on IDLE and BUSY transfers), ``bist_every_macro`` of the
same bench (a stuck-at fault in each of the 36 macros in turn, each of which
must show as its own fail-map bit, index and address), ``bist_boundary`` of the
datapath bench (a BIST start behind candidates that end on an early
``res_last`` or a discard), and the lane fixes bench. That bench builds the
lane with its real engines and compares every result and level of narrow
candidates sent right behind wide ones with the reference model
(``tests/cases/lane_fixes/``, written by ``tests/unit/lane_fixes/gen_cases.py``).
The SRAM gate
bench (``tests/unit/sram_gate/run.sh``) runs each SRAM wrapper with its macro
clock gates beside the ungated wrapper of release 1.0.1 (commit c2ab601, read
from the repository's history), both behind a unit gate with its own random
enable, and compares read data, BIST fails and the memories through random
traffic, resets, BIST and ``scan_en``. It first checks that a reset of the
specified length arms the two-port models' same-word count. A unit test that fails
stands in ``signoff/pending`` under a key of its own, with its reason. The infrastructure bench's ``sram``
test is one: it reads a word in the cycle it is written and expects the old
word, which the collars' same-word check now stops.

.. _Interface: interface.html

