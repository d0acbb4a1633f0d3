Lane fixes after release 1.3 (lane-fixes-1)
============================================

Release 1.3 had five faults of behaviour and one gap in its constraints. Two of the faults gave
wrong results: a narrow candidate right behind a wide one got wrong levels and cost, and software
could read the previous BIST run's result after a second start. Each fault got a unit test that
failed on release 1.3's RTL (a worktree of cc6aef9) and passes on the mended RTL, and CI now runs
those tests (``make unit-regressions``). The mends went into one new layout run, not an ECO,
because the flow takes the lane from RTL to GDS in about ten minutes (run signoff-c4-18).

==========================  ==================================  ===================================
Fault                       Test and its failure on release 1.3  Mend
==========================  ==================================  ===================================
A 4-wide candidate with     lane fixes bench, ``narrow``: 49    ``rtl/rdo_input.sv``: a slot's
one row kind right behind   of 122 candidates wrong, every      jobs are offered only once the
a 16-wide one gets wrong    narrow one behind a wide one        slot's previous pair has finished
levels and cost             ("md\_ type 0 cost 87071 ...,       its last replay
                            expected type 0 cost 10717")
A second BIST start reads   infrastructure bench,               ``rtl/rdo_cdc_link.sv``: the
the previous run's result   ``bist_restart``: "read 1 after     fabric view shows the result
                            the start: STATUS 0x06a shows the   cleared from the start's request
                            previous run"                       until its acknowledge
A BIST start does not       datapath bench, ``bist_boundary``:  ``rtl/rdo_input.sv``: while the
close the input after a     17 of 25 cases, every discard and   drain waits inside a candidate,
candidate that ends on an   early ``res_last`` ("7 headers      the input takes one beat at a time
unpredictable ``res_last``  taken after the start reached the
                            core")
The first STATUS read       infrastructure bench,               ``rtl/rdo_cdc_link.sv``: the view
after ``rst_n`` falls       ``reset_core_status``: "read 5      selects the reset values while the
shows the old values        with STATUS[0] set: 0x008 reads     core's reset flag is high
                            0x000007e1"
IDLE and BUSY transfers     infrastructure bench,               ``rtl/rdo_regfile.sv``:
wait while a commit is      ``idle_commit``: "after a COMMIT    ``hreadyout`` applies the wait
busy and after a COMMIT     write of 0: IDLE in phase 1 took 1  flop only to a NONSEQ or SEQ
write                       wait states"                        transfer
The ``bist_mode``           ``make bist-mode-paths`` and its    ``constraints/modes.sdc``: the
register's own paths are    self-test case (the old             case analysis on the register is
untimed in every mode       constraints leave them untimed)     gone, so ``func`` and ``mbist``
                                                                time them
==========================  ==================================  ===================================

On the mended RTL the top-level testbench passes all 11 sign-off runs and its self-test
(``tb/run.sh``, 12 passed), the three infrastructure tests pass 9 of 9 seeds, ``bist_boundary``
passes with the last header 6 cycles after the BIST_CTRL write, and the lane fixes bench matches
all 122 results and 2,294 level beats with the reference model.

The infrastructure bench had not connected the three ports that the SRAM wrappers gained with
the macro clock gates (release 1.1), so its macros were never clocked, and its ``bist``,
``bist_fault`` and ``reset_requests`` tests had failed since then on every release, while
``signoff/pending`` said that the other infrastructure tests passed. With the wrappers' gates
held open the bench gives 48 passed and 3 failed, the 3 being its listed ``sram`` miss.

The ``bist_mode`` paths
-----------------------

With the case analysis gone, both modes time every path from the register: 2,262 endpoints in
the new layout, the collars' request flops, the BIST counter, the buffers' clock enables and the
clock gates behind them. ``make bist-mode-paths`` times them in the flow's own session on the
final database and SPEF. On the release 1.3 layout (rebuilt in the worktree, final DEF 433f8f15...)
with the new constraints they had setup +126.2 ps and hold +32.8 ps, so release 1.3 met them
although nothing reported them. Sign-off's whole-design slack in ``func`` and ``mbist`` bounds
them too, since no exception leaves them out now.

===============================  ==============================  ==============================
``bist_mode`` paths              release 1.3 layout              new layout (signoff-c4-18)
===============================  ==============================  ==============================
endpoints                        2,261                           2,262
setup at SS, ``func``/``mbist``  +126.2 ps                       +108.4 ps
hold at FF, ``func``/``mbist``   +32.8 ps                        +35.5 ps
===============================  ==============================  ==============================

The layout
----------

The first layout of the mended RTL stopped in the repair stage: "port delays: res_valid drives
rebuffer5877 (INVx1_ASAP7_75t_L), not an input buffer". Setup repair at placement had put an
inverter pair in place of ``res_valid``'s input buffer (release 1.3 had a buffer there by the same
repair), and the stage took only a buffer at the pin. A chain of buffers behind an inverter keeps
the polarity, so the stage now takes either (``flow/port_delays.tcl``). The layout then completed
with the flow's final timing at func setup +15.7 ps and hold +10.0 ps (release 1.3: +16.5 and
+8.8 ps).

The mutant check of signoff-c4-18 drew a new survivor from the mended view: bit 3 of the
fabric's fail map stuck at 0 (``rtl/rdo_cdc_link.sv``). The locked top-level bench injects faults
into a few macros only, so no sign-off run sees that bit set. The infrastructure bench's new
``bist_every_macro`` test puts a stuck-at fault into each of the 36 macros in turn. On a scratch
copy of the RTL with the mutant it fails on every seed ("macro 3, word 122 bit 10 stuck at 0:
fail map: read 0x018 = 0x00000000, expected 0x00000008"), and ``bist_fault`` fails too. The
mutant check runs the sign-off runs alone, so the survivor still counts there.

Not checked: the four-state runs of the new tests, and the Interface's statement that ``res_ready``
is high at most every other cycle during the drain, which no test measures.
