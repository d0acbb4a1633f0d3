=============
Design review
=============

Before any design work the plan was reviewed by reviewers who had only the
requirements and the plan. They worked concrete cases through it (area and pin
counts against the floorplan, budgets across boundaries and corners, the clock
and power plans, the design's own hazards) and reported only faults they could
show with a failing case. The plan was then fixed, and the Specification_
holds the result.

Findings R1 to R13 come from the first review. R14 to R19 come from a second
review of the fixed plan, and R20 from a trial of the implementation. R21 to
R27 come from a review of the change that built R19, the release of the column
passes by countdown, which was reviewed before it was built. R28 to R33 come
from a review of the last-tile bypass, which takes the first tile of the last
row pair from a copy beside the result register at 32x32, before it was built. R34 to R37
come from a review of the macro clock gates (a gate in front of every macro clock pin), made on
the first version of that change before its layout was judged. R38 to R41 come from a review of
the port tolerance (hold chains behind the inputs, repair with the tolerance in hand, chain cells
balanced by the ECO), made on the candidate of release 1.2 before its record. R42 onwards come
from a review of the spare cells and the metal revision, made before their first layout was
judged. Each row gives
the failing case, its severity, the fix or the rule that the specification now
takes, and the test or run that covers it, named as in the Verification_
chapter.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - A stream of 32x32 DCT_DCT candidates. Each candidate keeps its residual
       half from its first input beat to its last SSE read, which spans four
       dependent 128-cycle passes and their tails (about 550 to 585 cycles).
       With two halves the lane then takes one candidate every 275 to 292
       cycles, above the 270 allowed.
     - The forward row pass takes its input from the stream, so only the SSE
       reads the residual buffer. For 32x32 the input of candidate n+2 follows
       the SSE of candidate n through the same half, whose word map alternates
       between raster and transposed order. Both engines schedule lines across
       passes and candidates. The forward engine never pairs passes of two
       candidates.
     - ``+test=workload``, ``interval_32x32`` against its goal
   * - R2
     - high
     - A 32x32 DCT_DCT stream with ``md_threshold`` active. Candidate n's SSE
       crosses the threshold while the forward engine and the quantizer already
       run the column pass of candidate n+1, also DCT_DCT. An abort that names
       only the type drops the one type of n+1.
     - Work and abort carry a tag of candidate sequence number and type, and a
       unit drops only work whose tag matches.
     - ``+test=aborts`` (even candidates of a 32x32 DCT_DCT stream abort while
       the odd ones must win), and the collar assertion on the 4-cycle bound
   * - R3
     - high
     - A 16x16 block with all 16 types, priced in inverse pairs (row k, row
       k+1, column k, column k+1). The levels of type k+2 are written before
       type k is decided, so the best, k, k+1 and k+2 are live together. Four
       fixed level regions stall every pair by about 20 cycles, about 1,184
       cycles against 1,100.
     - The coefficient buffer is a pool of slots sized to the block, best and
       output are pointers, and the quantizer writes outside the bank pair that
       the output reads whenever a slot there is free (else the read waits a
       cycle). A waiting packet keeps its slot, so with
       ``coef_ready`` low a 32x32 candidate with DCT_DCT and IDTX waits behind
       three 32x32 packets. The Interface chapter states that bound.
     - ``+test=workload``, ``interval_16x16`` against its goal,
       ``+test=stress +seed=2`` with ``coef_ready`` low half the time, and
       ``+test=pool`` (results with ``coef_ready`` low at each bound)
   * - R4
     - high
     - The toggle handshake of a table commit. After a commit, request and
       acknowledge both stand at 1. A pulse on ``hresetn`` alone returns the request
       to 0, and the core copies the reset-value tables at its next boundary.
       Or ``rst_n`` is asserted after a commit flips the request, the
       acknowledge resets to equal it, and the commit is lost while software
       sees it done. BIST start and status use the same scheme.
     - A reset of one side alone never changes a request toggle. Each side
       realigns its acknowledge to the synchronised request, and copies
       nothing, in its own reset and while the other side announces that it
       clears its toggles, which it does only when both are in reset.
       Realigning merely because the other side was in reset dropped a commit
       that waited for its bank through ``hresetn`` while software saw it done.
       A sticky status bit shows that the core tables hold their defaults.
     - ``+test=reset +seed=1`` and ``+seed=2`` (each reset in every cycle of a
       commit's and a BIST start's crossing and around the status return, each
       followed by a commit or start in the first cycle after it), and
       ``+test=tables``
   * - R5
     - high
     - BIST is started while candidates are in flight. March C- overwrites every
       macro, the output sends March data as the previous winner's levels, and
       the accepted candidates are priced on zeros.
     - A start closes the input, drains every accepted candidate through
       ``md_`` and ``coef_`` and only then runs. It waits, shown in the status,
       while ``coef_ready`` is low. Buffer and sequencer state is reinitialised
       after the run.
     - ``+test=bist`` (a start in mid-traffic, every accepted candidate and the
       traffic after the run checked)
   * - R6
     - high
     - A 16 by 13 bit rotation with its two products and rounding shift in one
       stage takes about 760 ps in RVT and 600 ps in LVT at SS, against about
       570 ps of logic per stage. Only SLVT closes it, and at least 36
       rotators of 600 or more cells would use the whole 28% SLVT allowance.
     - Two pipeline stages per rotation (carry-save products, then add and
       rounding) in RVT and LVT, with the pass tails derived again for the
       deeper pipeline.
     - trial synthesis and placed timing at SS, and the SLVT share check
   * - R7
     - medium
     - Sustained 16x16 traffic leaves no gap between candidates, so a table
       commit taken only between candidates never lands, and one taken at a
       stage boundary prices a candidate's levels and type costs with two
       different tables.
     - Two core-side table banks. Each candidate latches the active bank with
       its header and keeps it, and a commit fills only a bank that no
       candidate in flight uses.
     - ``+test=tables`` (three commits under sustained 16x16 and 8x8 traffic,
       each candidate checked against the tables it may have used)
   * - R8
     - medium
     - An 8x32 header with every mask bit set. A 32-point rule applied per
       dimension admits six 2D types (DCT_ADST among them) that AV1 cannot
       code at that size, and the lane spends passes on them.
     - The lane prices the mask ANDed with its size rule, which allows only
       DCT_DCT and IDTX where a side is 32. A mask with no allowed type gives
       a no-winner result with the error flag.
     - ``+test=errors`` (masks outside each size's allowed set, empty effective
       masks) and ``+test=random +seed=1``
   * - R9
     - medium
     - A collar scan flop driving a macro input at the fast corner. About 53 ps
       of clock-to-output after the early derate meets a hold of 55 ps (50 ps
       derated) plus 8 ps uncertainty, about -10 ps on all 4,584 macro input
       pins, or some 4,600 hold buffers in the collar channels.
     - The macro clock pins hang on their own branch of the tree about 20 ps
       early, and the halos leave room for hold buffers.
     - clock-tree and routed runs, hold at FF in every mode, with the hold
       buffer count in the run record (not run yet, the flow reaches
       placement)
   * - R10
     - medium
     - The plan's 235 x 157 um outline holds its own area estimate at 57.5%
       only, and an outline sized from the trial netlist ends above 64% once
       the scan swap and the hold buffers are in.
     - The outline is sized at RTL freeze from the placed design with scan
       flops, before the clock tree, and the CI floorplan check measures that
       same stage.
     - CI floorplan check (utilization at placement), and the die area goal at
       RTL freeze
   * - R11
     - medium
     - ``rst_n`` falls just after a clock edge. Through a two-flop synchroniser
       with synchronous resets, ``res_ready``, ``coef_valid`` and ``md_valid``
       stay high for up to three cycles, so beats are taken and dropped, a
       packet loses its ``coef_last`` and a stale cost goes north. A unit
       whose clock gate is off never sees the reset.
     - The synchronisers assert asynchronously, the handshake outputs are gated
       by the asynchronously asserted reset, and the reset opens every clock
       gate.
     - the reset check of every bench run (no handshake while a reset is low),
       ``+test=reset`` with resets in every cycle of a transfer, and
       ``+test=stress +seed=2``
   * - R12
     - medium
     - A 4x4 block with 16 types. A pass takes 2 cycles and the turn from row
       to column at least 5, so a pair takes 11 cycles instead of 8. With one
       block per region a 4x4 stream is held by its tails to about 15 cycles
       per candidate against 4 of engine work.
     - Regions are allocated by block size, so small blocks keep several
       candidates in flight, and the specification states the interval of
       every size.
     - ``+test=workload``, which prints the interval of every size (no target)
   * - R13
     - medium
     - Every type of a candidate aborts against ``md_threshold``. The ``md_``
       port has no code for no winner, so mode decision either never hears
       that the candidate ended or gets a type and cost that it may select
       although no levels were sent.
     - ``md_no_winner``, with its own pin flop, is raised with ``md_valid``.
     - ``+test=aborts`` (every type aborting, with ``md_no_winner`` and a
       header-only packet)
   * - R14
     - high
     - Small blocks keep many candidates in flight, but the candidate sequence
       number has 2 bits. With five or more candidates in flight two of them
       carry the same number, so an abort of one type can drop the same type
       of another candidate.
     - The sequence number is sized for the most candidates that can be in
       flight. A number is reused only after its candidate has retired and any
       abort carrying it has passed every repeater. The first implementation
       grants a header only when the next of its four numbers is free, and
       frees a number only when its packet has left, so at most four
       candidates are in flight.
     - ``+test=aborts`` (the ``sequence`` stream: 4x4 DCT_DCT aborts with
       winners of the same type one and four places later) and
       ``+test=pool`` (four candidates in flight with ``coef_ready`` low)
   * - R15
     - high
     - The input of a later candidate follows the SSE through a residual half.
       When the two block sizes differ, their word orders differ too, and the
       input writes words that the SSE has not read yet.
     - The input follows the SSE only when both candidates are 32x32.
       Otherwise a region is written again only after its last SSE read.
     - ``+test=random +seed=1`` (the ``follow`` streams: 32x32 followed two
       places later by every other size, smaller blocks followed by 32x32,
       and 32x32 followed by 32x32)
   * - R16
     - high
     - BIST is started while a candidate is half received. If the input closed
       at once, the rest of that candidate could never enter, the candidate
       would never complete, the drain would never finish, and the lane would
       hang.
     - The BIST start closes the input only at a candidate boundary.
     - ``+test=bist`` (a start inside a 32x32 candidate in mid-traffic)
   * - R17
     - medium
     - Overlapping the reads and writes of the two-port macros in the BIST
       makes the test something other than March C-. A read of one address
       then happens before the write of the address below it has completed,
       so coupling faults between neighbouring addresses go unseen.
     - The two-port macros run like the single-port ones. Each address's write
       completes before the next address's read.
     - ``+test=bist`` and test ``bist_fault`` of the infrastructure unit bench
       (a coupling fault between neighbouring words of a two-port macro)
   * - R18
     - medium
     - An AHB write whose address phase falls in the first cycle after
       ``hresetn`` rises, while the register file is still held by its
       synchroniser. The transfer would be acknowledged and lost.
     - The address phase is captured during the reset release, and
       ``hreadyout`` stays low until the register file has left reset, after
       which the transfer is carried out.
     - test ``reset_release`` of the infrastructure unit bench (a write in each
       of the first cycles after ``hresetn`` rises), and ``+test=reset`` (an ID
       read in the first cycle after every ``hresetn``)
   * - R19
     - high
     - At 32x32 the forward engine's row tail cannot be filled by the next
       candidate's rows, which wait for a residual half. If the column pass
       waits for the whole row pass to be written, the tail adds to every
       candidate and the interval exceeds 270.
     - The column pass tracks row results by tile. It starts before the row
       tail ends and reads each tile once it is written. Built as a countdown
       from the grant of the candidate's last row job (see R21 to R27).
     - ``+test=workload``, ``interval_32x32`` against its goal (539 cycles
       at four columns against 540 with the last-tile bypass of R28 to R33,
       548 with the release alone), and the tile checks of R24
   * - R20
     - high
     - An early abort can retire a type-table entry and hand it to the next
       forward column pass before the inverse feed reports the end of the
       aborted entry's pass, which comes up to a line later because the feed
       finishes the line it started. The region is then released with the
       new entry's size class, so granules of the inverse transpose leak and
       the sequencer can wait for a free region for ever. It was seen with an
       inverse engine two cycles longer, in ``+test=bist`` at four columns.
     - Each entry keeps the size class of its inverse region beside the
       region's base, recorded when the row pass takes the region, and the
       region is released with that class.
     - ``+test=reset +seed=1``, in which a 32x32 column pass is aborted in a
       started line and its entry is reused by a one-granule type of a later
       candidate before the pass ends. The sequencer's check that every
       transpose granule is free while no candidate is in flight fails there
       without the fix.
   * - R21
     - high
     - A 32x32 DCT_DCT stream with only the forward column pass started early.
       Both engines are busy for 512 cycles of every candidate and idle for
       one row tail each (49 cycles), and neither tail can be filled, since
       the next candidate's work waits for a residual half. The inverse engine
       alone then still takes 561 cycles per candidate, so the forward change
       gains nothing.
     - The inverse column pass is released the same way, counted from the
       issue of its row pass. The forward and inverse tails fall to 32 and 37
       cycles, and the interval to 548. The goal of 540 stays open.
     - ``+test=workload`` (``interval_32x32``) and the cycle trace of
       ``scripts/interval_trace.py``
   * - R22
     - medium
     - The inverse transpose packs four tiles into a 64-bit word under a lane
       mask. Released at the earliest cycle for its tile, the 32x32 column
       pass reads word 30 of the last row pair in the cycle in which the row
       pass writes the next quad into the same word. At 4 wide a word holds
       four row pairs, so even the first beat of the column meets the last
       write. The macro model returns the old word, but nothing defines that
       read for the macro.
     - The inverse release waits for the last write into the word that the
       column pass reads first: three more cycles at 16 and 32 wide, one at
       8 wide, and at 4 wide the beat of that word's first pair.
     - the same-word assertion in ``rdo_collar_2p`` in every bench run, and
       the variant ``inverse_no_word`` of ``tests/unit/release/run.sh``,
       which fails it
   * - R23
     - medium
     - The release constants add up the depths of the feeds, the engine, the
       result registers and the buffers' request registers, spread over six
       modules, at zero slack. One more register in a result unit or in the
       row beat path makes every critical read a cycle early, and only wrong
       results would show it.
     - Both constants are functions in the sequencer of
       ``BUFFER_READ_LATENCY`` and of ``engine_latency``, the function from
       which the engine takes its own latency. The lane checks that a row
       job's first beat reaches the engine exactly as a column job's would.
       The tile checks of R24 fail on any read before its write.
     - the variants ``forward_early`` and ``inverse_early`` of
       ``tests/unit/release/run.sh`` (each release a cycle early), which fail
       the row-result store's tile check and the collar's same-word check
   * - R24
     - medium
     - A check that only remembers the last tile written into a buffer half
       or region passes a stale release. If a column pass of candidate s+2 is
       released before any of its rows is written, the marker still holds
       candidate s's last tile. Nothing shows that the zero-slack case was
       reached at all, and a swap of width and height in the forward constant
       is 12 cycles early at 32x8 but invisible for square blocks.
     - The row-result store keys its marker by sequence number and the
       transposes key theirs by tag, and a marker starts again with the first
       tile of its owner. The trace script reports, per size and engine, the
       slack of every release.
     - the tile checks in every bench run, the variant ``forward_swap`` of
       ``tests/unit/release/run.sh``, and the release slack of the trace of
       ``+test=random +seed=1``, which reaches zero at every size in the
       inverse engine and at nine of the fourteen in the forward one
   * - R25
     - low
     - The engine drops every token whose tag matches an abort, whatever its
       pass, and forward row lines carry type 0, the tag of DCT_DCT. With
       the column pass released early, the rows of a candidate are still in
       the engine while its DCT_DCT column pass runs.
     - No change. The first abort of a type needs its first rate beat, which
       leaves the quantizer at least 40 cycles after the candidate's last row
       token has left the engine, at every size.
     - an assertion in the forward engine that no abort matches a row line,
       in every bench run (``+test=aborts`` among them)
   * - R26
     - low
     - The inverse column issue is one of the deepest decisions of the
       sequencer. Comparing a countdown and its entry there, and loading the
       countdown on the issue from the entry's block size, adds to paths with
       about 13 ps of slack.
     - The countdown's end sets a flag per entry, cleared with the entry's
       other flags when it is reused, and the load is registered off the
       issue. The entry moves to the countdown with its load, so a countdown
       that ends in the load cycle still marks its own entry.
     - the routed run of the change (worst paths in its run record), and
       ``+test=aborts``, ``+test=stress +seed=2`` and ``+test=reset +seed=1``,
       which failed the tile checks before the entry moved with the load
   * - R27
     - low
     - At 8x8, 4x16 and 16x4 a column pass released early took the engine
       ahead of the next type's row pass, and that row pass's tail was then
       exposed. The intervals rose from 507, 507 and 496 to 516 cycles.
     - A column pass released early lets a ready row pass go first, as one
       whose rows are written does.
     - ``+test=workload``, the interval of every size before and after
   * - R28
     - high
     - The inverse release at 32x32 is shortened for the last-tile bypass,
       but the feed serves the held tile only to a column pass that follows
       its own row pass. A short row pass of another candidate (a 4x4 pass of
       4 cycles, or one stopped by an abort at its first beat) issued in the
       cycle in which the countdown ends, or the cycle before, left the early
       flag set. The column pass then followed that row pass unserved, read
       rows 30 and 31 of its first column from the region's previous owner
       about three cycles too early, and priced DCT_DCT on wrong data with no
       error flag.
     - An early flag set by a shortened release is cleared when another row
       pass is issued after it, with priority over the set, and the column
       pass then waits for its rows to be written. The clear comes a cycle
       after the issue, while the feed is still busy with that row pass.
       A row pass issued the cycle before the countdown ends loads its own
       countdown in the cycle that would set the flag, so the flag is then
       not set at all. The first build cleared only a flag already set and
       missed this case (run tb-gap-1).
     - an assertion in the sequencer, in every bench run, that a 32x32
       column pass issued before its rows are written follows its own row
       pass, and ``+test=gap``, which sweeps the gap before a 4x4, 4x8, 8x4
       and an aborting 4x4 candidate across the countdown's end. On the
       first build the run reached the window and the check fired, with the
       inverse transpose's tile check and the collar's same-word check, while
       the ``md_`` results and packets stayed right. It passes since the
       clear also covers the cycle before. The variants ``inverse_no_clear``
       (no clear) and ``inverse_late_clear`` (the first build's clear) of
       ``tests/unit/release/run.sh`` fail it.
   * - R29
     - medium
     - The held tile adds a source to both engine input registers, the
       forward one behind a choice of row-store half, on paths from read-data
       registers a macro row away, with about 13 ps of sign-off setup slack.
     - The patched samples pass a single AND-OR whose selects are one-hot
       delay-line flops, the forward half choice among them. The read-data
       registers and the lane-select stage are unchanged.
     - the routed run of the change, with the worst paths into the feeds'
       engine input registers in its run record
   * - R30
     - medium
     - The feeds' checks see only beats that take the held tile, so an early
       pass that is not served is caught only by the buffers' tile checks. A
       check of the held tile's owner by sequence number passes a tile of
       the same number from four candidates before. A swap of two patched
       positions shows only in 32x32 data.
     - The sequencer's check of R28 ties every early 32x32 pass to the bypass.
       The forward check also asks that the held tile was loaded after the
       grant of its candidate's last row job, on the ungated clock. The trace
       counts the beats that take a held tile and the release slack.
     - the variants ``forward_no_bypass``, ``inverse_no_bypass``,
       ``inverse_held_read`` and ``held_swap`` of
       ``tests/unit/release/run.sh``, and the trace of ``+test=workload``
   * - R31
     - low
     - The bypass delay of two cycles (result register, engine input
       register) is typed in, and the beats that need the held tile are
       derived for one line unit only, while the package still allows eight
       columns.
     - The bypass applies only with one line unit. A release one cycle
       earlier than the bypass allows fails the feeds' checks.
     - the variants ``forward_early`` and ``inverse_early`` of
       ``tests/unit/release/run.sh``
   * - R32
     - low
     - The interval reaches the target by one cycle (539 against 540), and
       the forward engine runs 512 + 25, so a fix costing a cycle or a
       margin on the release meets the target exactly.
     - No change. The trace shows the inverse engine setting the interval.
     - ``+test=workload`` (``interval_32x32``), with the interval of every
       other size unchanged
   * - R33
     - low
     - R22's word rule no longer applies at 32x32, since the served read does
       not read the word, so a variant without the rule no longer fails the
       workload. R25's margin drops by the six cycles of the forward gain.
     - The word rule is kept for every other size. The Early abort section
       gives 34 cycles at 32x32.
     - the variant ``inverse_no_word`` of ``tests/unit/release/run.sh``, run
       on ``+test=random +seed=1``
   * - R34
     - high
     - An ICGx1 driving a macro clock pin (25 fF) adds 76 ps at the fast
       corner and leaves 357 to 399 ps of slew on its output at the slow one,
       against the cell's own limit of 320 ps. Every macro would clock 25 to
       55 ps after its request flops, and the electrical check would fail on
       all 64 gates.
     - The tree stage makes every macro clock gate ICGx8DC in LVT (18 ps at
       the fast corner, about 35 ps of slew at the slow one), as the layout
       already resizes the unit gates. ``rdo_clock_gate`` keeps its ICGx1.
     - the tree log's macro branch lines and the electrical and clocks checks
       of the whole sign-off (run recovery-a2)
   * - R35
     - medium
     - Behind its buffer's gate the macro gate's delay comes straight off the
       macro's lead, since the tree stage hangs a macro no higher than the net
       it had before the tree. The first layout with ICGx8DC had leads of 5 to
       33 ps at the fast corner (24 of 36 under 20 ps) and 4,466 hold buffers,
       about 1,600 of them in front of macro pins.
     - Each macro gate takes the lane clock, and the enable of the buffer's
       gate is ANDed into its own. An edge passes only when both would have
       passed it, so the macro sees the same edges, and its branch can climb
       above the buffer's gate.
     - ``tests/unit/sram_gate/run.sh``, which runs each wrapper against the
       ungated one of release 1.0.1 cycle by cycle behind a unit gate with its
       own random enable, through resets, BIST and ``scan_en`` (it fails with a
       read gate opened by the write enable), and run recovery-a2
   * - R36
     - low
     - The documents still describe one gate per buffer and 13 gates in all.
     - The Specification (Clocks, resets and modes), the Infrastructure
       chapter (wrappers, module ports), the Build chapter (clock tree) and
       the Integration chapter (scan) describe the 77 gates.
     - ``make views``, which compares the Integration chapter's scan table,
       with its clock-gate count, to the built views
   * - R37
     - low
     - The two-port models arm their same-word count only on idle read edges,
       which the gated clocks now give only while ``rst`` or ``scan_en`` holds
       the gates open. A change that dropped ``rst`` from the gates' enables
       would pass every bench and leave the count unarmed.
     - No change to the design. The count's arming is tested on its own.
     - the collision probe of ``tests/unit/sram_gate/run.sh``, which runs
       first with ``scan_en`` low: a reset of the specified length must arm
       the gated models' count (it fails with ``rst`` taken out of the
       two-port gates' enables), and a same-word read and write in BIST mode
       must then be counted
   * - R38
     - high
     - The Specification asks every port group to keep 25 ps of setup and of
       hold, but sign-off reads the budgets unchanged and the Port margins
       table only printed the slacks. A layout with the ``md_`` hold at
       20.1 ps (run tolerance-a1), or release 1.1 at 15.4 ps, passed every
       check.
     - ``scripts/port_margins.py --tolerance 25`` fails when any group in any
       mode falls under 25 ps on either side, and ``make signoff`` runs it
       (``check-port-tolerance``).
     - ``make checks-selftest`` (``port_tolerance``: a ``res_`` hold of
       10.8 ps must fail) and ``make signoff``
   * - R39
     - high
     - The hand-off SDC inlined the line of ``constraints/ports.sdc`` that
       reads the flow's tolerance from the environment, so a chip session
       with ``FLOW_PORT_TOLERANCE`` set would move every budget of the lane
       without a warning.
     - ``flow/handoff_sdc.tcl`` writes ``set port_tolerance 0`` in its place
       and refuses any other line that reads the environment.
     - ``make views`` (``scripts/check_views.py`` counts a line that reads
       ``::env`` as one that needs another file, and failed on a hand-off
       SDC with the old line)
   * - R40
     - medium
     - The Specification still said that no SLVT cell is used. The final
       netlist has about 420 (input buffers, chain cells and the ``md_`` pin
       flops) and 900 SLVT fillers and decaps.
     - The Timing budgets section names them.
     - ``make check-slvt`` (the share) and the README's SLVT row
   * - R41
     - medium
     - The shift power figure (activity 0.5) is the average of random
       patterns, not a bound. A pattern that changes every flop in every
       cycle (the chains invert, so an alternating ``scan_in`` does) doubles
       the data activity. The statistical model has no glitch power.
     - ``make shift-power`` prices both activities, and the Integration
       chapter gives both figures.
     - run shift-power-1. A gate simulation of a real shift with its own
       activity file was not run.
   * - R42
     - high
     - The spare SDFHx1 are scan flops on no chain. On the placed design of
       the layout with spares the floorplan check, which CI runs, fails its
       chain cover rule (34,189 scan flops placed, 33,823 on chains, 366 off),
       and the scan description of ``make views`` stops on the final netlist
       with the same count. The 122 spare DFFASRHQNx1 would also join the
       reset synchronisers in the Integration chapter's count of flops off
       the chains.
     - Both scripts take instances named ``spare_*`` as spares. A spare must
       be on no chain, the spares are counted on a line of their own, and
       any other scan flop off the chains still fails. The Integration
       chapter's scan table lists the spares in a row of their own.
     - the floorplan check on the placed design of run spares-a1 (33,823
       scan flops on chains, 366 spare flops left out) and the scan
       description of the same layout's final netlist. A self-test case with
       a spare stitched into a chain was not written.
   * - R43
     - high
     - The first layout with spares left the CLK pins of the spare flops
       unconnected and still reached the final DEF and GDS, because
       ``make check-spares`` runs only in ``make checks`` and has no case in
       ``make checks-selftest``. A floating clock pin is a floating gate in
       silicon, and the simulator shows nothing wrong since every spare
       output is open. The check itself catches it: on a copy of the final
       netlist without one CLK connection its ties rule fails at
       ``spare_0_0_sdfhx1/CLK``.
     - CI runs the spare check on the final DEF and netlist, and the
       self-test runs it on that copy.
     - ``make checks-final-selftest`` (a spare input moved to another
       cluster's tie net must fail), ``ci-final-checks`` runs the spare
       check, and the first layout's open clocks were found by the check
       itself (run spares-a1)
   * - R44
     - medium
     - The spare check passes two bad copies of the final netlist. In one the
       RESETN of a spare DFFASRHQNx1 is on the cluster's TIEHI, so that flop
       leaves reset and its output is unknown, since the ties rule asks only
       for a tie cell of its own cluster, not for its level. In the other the
       pairs of revision bits 0 and 1 drive each other's read multiplexer
       input. The check reads 0x02 from which cell of each pair is wired,
       while ID reads 0x01. With three clusters taken out, the reach rule
       fails but prints the first uncovered site of a row (30.1 um) where the
       farthest is 32.1 um away.
     - The ties rule checks the level of each pin (SETN high, every other
       input low). The revision rule follows each wired tie net to the read
       path of its own ID bit. The reach rule prints the farthest site.
     - ``make checks-final-selftest`` cases ``final_spare_reset`` and
       ``final_revision``, which make both copies from the final netlist and
       fail as they must. The reach rule now measures every site against
       every spare flop and prints the count out of reach and the farthest;
       case ``final_spare_reach`` (the odd clusters' flops taken out of the
       final DEF) fails it, and case ``final_spare_chain`` (a spare scan flop
       stitched between two chain flops) fails the outputs and ties rules.
   * - R45
     - high
     - Sites that the lattice leaves out of reach get a cluster "in the
       strips too", and 18 of the 122 clusters stand where the port registers
       and their hold chains do: seven in a column at x = 4.9 um in the west
       strip, two in the east strip and nine in the top rows, 3.2 um below
       the north edge and its ``md_`` pins. Chain cells of ``res_data[11]``,
       ``[24]``, ``[40]``, ``[62]`` and ``[120]`` stand within 3 um of the
       west clusters, and 175 hold buffers, port buffers and chain cells
       within 3 um of the cluster at (42.8, 186.3) um. That one sits beside
       the output buffer and both hold buffers of ``md_valid``, whose path
       from ``u_md_reset_sync.u_second`` is the layout's worst setup at SS
       (+3.7 ps). Without those 18 the rest of the core is still within 25.7
       um of a spare flop, while the strips' farthest site is then 51.8 um
       away.
     - No cluster goes into the west and east strips or within 15 um of the
       north edge, where the ``md_`` pin flops stand, and the reach rule
       leaves those bands out. The Build chapter states that a fix there
       takes its spares from up to about 52 um away.
     - not changed. Without the strip and north clusters the strips' sites
       would lie up to 51.8 um from a spare flop, against the 30 um target.
       The clusters are FIRM before legalisation, so the chains and pin
       flops are placed around them, and sign-off judges the port groups:
       ``make check-port-tolerance`` on the candidate's sign-off (run
       signoff-c4-16). The ``md_valid`` setup of +3.7 ps is the flow's own
       reading, against a reference register of its own; sign-off read the
       ``md_`` outputs at +40.9 ps (run spares-a1).
   * - R46
     - medium
     - 23 clusters stand in the collar channels, the 13.5 um between the pin
       edges of two macros, 2.0 to 3.2 um from a macro. Their spots were
       picked as the emptiest of the global placement, which has none of the
       hold buffers in front of the macro inputs yet (about 1,600, R35), so
       the channels look emptier than they end up. The layout with spares has
       2,379 hold buffers against 1,609 in release 1.2.
     - Clusters keep out of the collar channels and stand at their ends
       instead. Taking the 23 out alone leaves a site in a coefficient buffer
       channel 37.1 um from a spare flop, so the reach rule gives the
       channels a limit of their own, which the Build chapter states.
     - open. The clusters stay in the channels in release 1.3. The global
       route of the candidate left no gcell edge over capacity, and its
       layout has 1,512 hold buffers, fewer than release 1.2's 1,609 (run
       spares-a2).
   * - R47
     - medium
     - The cost of the spares is not known. The layout with spares closes at
       +3.7 ps setup at SS and +9.9 ps hold at FF with 2,379 hold buffers,
       and the ECO's search starts there from -38.2 ps. Release 1.2 closed at
       +17.4 ps and +7.1 ps with 1,609, from +0.5 ps. The first spare layout,
       whose spare clocks were still open, gave +8.4 ps. The same tree also
       changed how repair reads the port tolerance, so these figures do not
       separate the changes. The spares add 378.9 um2 (1.56% of the cell
       area, leakage only) and take utilization at placement from 62.5 to
       63.2%, 0.8% under the floorplan check's limit.
     - The Build chapter gives the cost from two layouts of one tree, with
       the spares stage and without it: setup, hold, hold buffers, power and
       utilization.
     - run nospare-1: the release 1.3 checkout built again with the
       clusters taken out of the spare plan. Against release 1.3 it reads
       setup +26.1 against +21.8 ps, hold +9.3 against +9.3 ps, 194.97
       against 196.45 mW (0.9 mW of it in the clock network), 1,935 against
       1,512 hold buffers and 62.7 against 63.2% utilization at placement;
       the spare cells' own power is under 0.01 mW. One pair of layouts: the
       spread between layouts that differ by chance was not measured.
   * - R48
     - medium
     - A used spare flop goes onto "the nearest leaf net of its clock's
       tree". Of the 1,029 leaves of ``clk``, 951 lie behind one of the unit
       clock gates. A spare flop of a sequencer fix that stands beside the
       forward engine would take the nearest leaf of ``u_fwd_gate`` and see
       edges only while the forward engine's gate is open.
     - The patch names the leaf, and it must be a leaf behind the same gate
       as the registers that the fix joins. Any leaf of ``hclk`` will do,
       since ``hclk`` has no gate. The ECO's equivalence compares each
       register's clock and proves gates as enables, so a wrong leaf fails
       there.
     - the equivalence of the ECO's own sign-off configuration (open until
       the first metal ECO)
   * - R49
     - medium
     - Equivalence and every bench see the revision's tie cells as
       constants, so they prove the revision that is wired and no other.
       Synthesis did keep each wired tie net on a read multiplexer input (bit
       7's on two inputs of one gate), but nothing reads ID from a netlist in
       which the other cell of a pair is wired. A read path that synthesis
       had simplified with the constant would pass the proof and read the
       old bit after a metal change.
     - A metal ECO that flips all eight bits (ID[7:0] = 0xFE) is built on a
       copy of the final database, and the netlist bench reads ID from it
       with the expected value patched.
     - open: that ECO and its netlist bench
   * - R50
     - medium
     - The metal ECO stage takes a patch that breaks a net and still writes
       the views. A ``connect`` of a spare output onto a net that already has
       a driver is accepted, and so is an input moved onto a new net that
       nothing drives. The stage counts the router's markers and runs the
       antenna check but fails on neither. The kit's technology LEF has no
       antenna rules, so that check, like the one after detailed routing,
       finds no violation on any wire.
     - After the edits the stage requires exactly one driver on every
       touched net and at least one load on every net it created, and it
       stops on any router marker. The Build chapter says that the kit gives
       no antenna rules, so no antenna check judges the ECO's new wires.
     - the stage now stops on a touched net without exactly one driver and
       on any router marker. The trial ECO ran with 0 markers (run
       metal-trial-1). Copies of its patch with a second driver or an
       undriven input were not run.
   * - R51
     - medium
     - Every net that the ECO touches is routed again from nothing, and a
       used spare flop touches a whole clock leaf and the tie net of its
       cluster, which reaches 49 inputs. For a register-file fix an ``hclk``
       leaf of the register file (``clknet_leaf_9_hclk``) has 35.8 um of wire
       to 37 flops of the register file and the crossings, so each of them
       gets a new clock route, not just the ps or two of one more pin that
       the Build chapter expects. After the ECO the spare check fails by
       design, since the used spare has inputs off its tie cells and a loaded
       output, and it still counts that flop for reach.
     - The ECO's record gives the clock arrival at SS and FF of every flop on
       a touched leaf before and after, and sign-off's clock checks run on the
       ECO's layout. The spare check reads the patch, leaves used spares out
       of its ties, outputs and reach rules, and checks the revision against
       the patch.
     - open: the trial ECO's clock reports against the base, and the spare
       check on its result
   * - R52
     - medium
     - A layout of the release 1.3 candidate with the spare clusters left
       out (only the revision pairs placed), built to measure the spares'
       cost, stopped in the tree stage: ``restitch: chain 8 has no scan_in
       gate, net or scan_out gate``. Setup repair after placement had remapped
       four of the 16 ``scan_in_gate_*`` cells into ``remap*`` cells, which
       restitch finds by name. The release layout kept all 16, so nothing
       guards this.
     - The chains' end gates are don't-touch from placement on, and the
       restitch releases them while it reconnects them. The same fault then
       stopped a layout with the spare clusters too, before the fix.
     - run spares-a2: every layout after the fix kept all 16
       ``scan_in_gate_*`` and ``scan_out_gate_*`` cells
   * - R53
     - high
     - A 4-wide line pair is one beat, so it can refill a line-pair buffer
       slot while the slot's previous 16-wide pair still streams its last
       replay, which updates the slot by ``stream_slot`` alone. With one row
       kind the new pair's only job was granted at once, and the older
       stream then advanced the read count for it: the engine got another
       pair's data and the result was wrong.
     - A slot's jobs are offered only once its previous pair has drained.
     - the lane fixes bench: 49 of 122 candidates wrong on release 1.3's
       RTL, none after the mend (run lane-fixes-1)
   * - R54
     - high
     - A second BIST start showed the previous run's result beside STATUS[3]
       for about six ``hclk`` cycles, until the snapshot with the start's
       acknowledge arrived, so software that polls STATUS[5] took the old
       result.
     - The fabric's view shows the result cleared from the start's request
       until its acknowledge.
     - ``bist_restart`` of the infrastructure bench (run lane-fixes-1)
   * - R55
     - medium
     - The BIST drain lowered ``res_ready`` ahead only for the final beat by
       count, so a candidate that ended on an early ``res_last`` or a discard
       let the next header in, and BIST waited for as long as such
       candidates came.
     - Inside a candidate the drain takes one beat at a time.
     - ``bist_boundary`` of the datapath bench (run lane-fixes-1)
   * - R56
     - medium
     - The first STATUS read after ``rst_n`` fell showed STATUS[0] with the
       status from before the reset, because the fabric's copy took the
       reset values only at the next ``hclk`` edge.
     - The view selects the reset values while the core's reset flag is
       high.
     - ``reset_core_status`` of the infrastructure bench (run lane-fixes-1)
   * - R57
     - medium
     - IDLE and BUSY transfers took wait states while a commit was busy and
       after a COMMIT write, which AHB-Lite forbids.
     - ``hreadyout`` applies the wait flop to NONSEQ and SEQ transfers only.
     - ``idle_commit`` of the infrastructure bench (run lane-fixes-1)
   * - R58
     - medium
     - The mode constraints held the ``bist_mode`` register by case
       analysis, so none of its paths (to every collar, the BIST counter and
       the buffers' clock enables) was timed in any mode, although it
       switches in normal operation.
     - No mode holds it. ``make bist-mode-paths`` gives the worst slack of
       its paths.
     - 2,262 endpoints, setup +108.4 ps, hold +35.5 ps (run signoff-c4-18);
       the self-test case with the old case analysis fails as untimed
   * - R59
     - high
     - The new layout of release 1.4 keeps 14.9 ps of setup at the ``md_``
       inputs, under the 25 ps of the clock tolerance. Their hold chains are
       built at placement aimed hold-heavy and the ECO's swaps only move a
       chain toward hold, so a layout whose routing moves setup down leaves
       them short, and the pin flops' later clock lengthened the chains.
     - A chain ECO on the routed database takes chain cells out or gives
       them another buffer, which moves a chain either way
       (``flow/port_eco.tcl``).
     - closed: 26.5 ps of setup and 26.6 ps of hold at the ``md_`` inputs
       (runs port-eco-1, signoff-c4-19)
   * - R60
     - low
     - The infrastructure bench never connected the SRAM wrappers' clock
       gate ports, so its macros were unclocked and three of its tests had
       failed since release 1.1 while the pending list said they passed.
     - The bench holds every wrapper's gate open.
     - 51 of 54 runs pass, the 3 being the listed ``sram`` miss (run
       lane-fixes-1)

The same review found the Port margins table of the chapter not yet written from a run of the
candidate (it is written with the record) and the ``shift`` port paths of ``make port-paths``
partial, since sessions of one mode do not time paths behind a clock gate whose test enable is
held. Sign-off's tables give the ``shift`` slacks.

What was checked and found sound in the first review: the 2x2-patch residual
words give different banks for row and column tiles in each half under a
checkerboard split, an eight-bank skew exists that puts every aligned 2x4 and
4x2 tile on eight banks, the capacity of the row-result store and the
transposes holds for every size, the macro area is about 10,006 um2, the port
budgets leave 386, 419 and 239 ps, the pin counts fit each edge, the SRAM read
path takes about 300 ps, the early abort reaches across the die in time, and
the BIST takes about 1,300 to 1,400 cycles against 6,000.

.. _Specification: specification.html
.. _Verification: verification.html
