# Sweetflag-RDO transform rate-distortion lane

`rdo_lane` evaluates the AV1 transform types of one residual block and returns the cheapest. A
candidate (a header and its residual) arrives on a 128-bit stream from the west. The forward
engine transforms it by rows and then by columns for every type of its mask, the quantizer
turns the coefficients into levels, and the inverse engine rebuilds the residual so that the
SSE and rate unit can price each type as SSE plus lambda times rate. The winner's cost and type
go north to mode decision and its levels east to the entropy coder. The lane is one flat ASAP7
block with 36 SRAM macros, an AHB-Lite register file, memory BIST and full scan, clocked at
1.35 GHz (741 ps).

![Routed lane, run signoff-c4-15](doc/images/rdo_lane_routed.png)

The picture is the routed lane of run signoff-c4-15 (release 1.2), drawn by `flow/image.tcl`
from `build/flow/final/rdo_lane.def` without the supply nets. `doc/images/rdo_lane_placed.png`
shows the placed design of the same run with its macro rows: the residual buffer at the west,
the inverse transpose along the north, the forward transpose in the middle row at the east, and
the row-result store and coefficient buffer along the south.

## Status

**Release 1.3: commit f22a4a0, run on 2026-12-25 (`runs/release-1.3.rst`).** The lane is
**signed off**. `make signoff` from a fresh clean clone of f22a4a0, without `--record`, gave
SIGNOFF PASS with all 29 checks passing, the record check included (34 of 34 figures against
those that signoff-c4-17 recorded). Our own checks on the same build pass on the final netlist,
the clock tolerance and the spare check among them, and `make checks-final-selftest` passed 8 of
8 once two of its own patterns were mended. `make views` in the same clone found the Integration
chapter's tables and port margins equal to the views it built (run views-10), and `signoff run
signoff/rdo_lane.toml --release` gave SIGNOFF PASS with 29 checks passing (run release-1.3).
`doc/build.rst` gives the release procedure, and `doc/integration.rst` is written for the chip
team.

Release 1.3 adds 122 clusters of spare cells (1.56% of the standard-cell area, every site within
27.0 um of a spare flop) and a metal-programmable revision in ID[7:0], so that a late logic fix
costs metal masks only, and `make eco-metal` applies such a fix as a patch of connections (runs
spares-a1, spares-a2, metal-trial-1). A trial fix, not released, changed the revision to 0x02
and put a spare `hclk` register in front of STATUS[6] in 35 s of layout, and a gate simulation
of its netlist reads ID 0x5244_4F02. The clock tolerance of release 1.2 holds: every port group
keeps at least 27.7 ps of setup and hold. `constraints/` no longer reads the environment
(`make check-sdc-environment`).

Since release 1.3 the design and the flow's layout are unchanged; the commits after it add
checks and measurements. The release 1.3 checkout built without the spare clusters (run
nospare-1) reads 4.3 ps more setup, the same hold and 1.5 mW less power on the workload, so the
spares cost at most that in this pair of layouts. The scan shift power on the release 1.3 layout
is 80.7 / 119.6 mW (run shift-power-2), once the shift power script and the overhead table list
the spares' open outputs apart. The spare check names the count and the farthest of any sites
out of reach, and `make checks-final-selftest` also stitches a spare into a chain, takes the
odd clusters' flops out, and gives `make eco-metal` three patches that it must refuse. On
commit 020080a, whose build gives the release's final DEF and GDS byte for byte, `make signoff`
gave SIGNOFF PASS with 29 checks passing, the record 34 of 34, and our own checks passed (run
signoff-head-10).

Releases are named by their commit:

| release | commit | date | runs | what changed |
|---|---|---|---|---|
| 1.0 | 9619ace | 2026-12-24 | signoff-c4-9, views-2, release-1.0 | the first sign-off; the commit holds the record of signoff-c4-8, so its own clean clone fails the record check |
| 1.0.1 | c2ab601 | 2026-12-25 | release-1.0.1, views-3 | no design change: the commit holds its own record, our own checks read the final netlist, the Integration chapter's tables are generated from the views, and the two-port models count same-word reads from their first idle edge (a netlist started from all ones failed every gate simulation of a first candidate, 4ce3f2b) |
| 1.1 | 8f00bfb | 2026-12-25 | signoff-c4-14, views-4, release-1.1, views-5 | hold-buffer and power recovery in the same outline: scan chains restitched by clock leaf, hold margin 6 ps, a clock gate at every macro clock pin (195.7 mW against 288.7, 2,627 hold buffers against 8,838); the flow's timing agrees with sign-off; port margins in the Integration chapter |
| 1.2 | f05f559 | 2026-12-25 | signoff-c4-15, views-6, release-1.2, views-7 | the chip's clock may arrive 25 ps earlier or later at `clk` and `hclk` (at least 28.0 ps of setup and hold in every port group, against 9.5 and 8.7 ps): repair with the tolerance in hand, SLVT hold chains behind the inputs balanced in the ECO, SLVT `md_` pin flops; `make check-port-tolerance`; shift power priced (80.1 / 118.5 mW) |
| 1.3 | f22a4a0 | 2026-12-25 | signoff-c4-17, views-9, release-1.3, views-10 | spare cells (122 clusters, 1.56% of the cell area, every site within 27.0 um of a spare flop) and a metal-programmable revision in ID[7:0]; `make eco-metal` for metal-only fixes, tried on a trial that passes the frozen check (metal-trial-1); constraints independent of the shell; hand-off files checked against what DRC and LVS read; worst paths in the release records |

The figures that release 1.2 changed against release 1.1, each from a whole sign-off or its build:

| figure | goal | release 1.1 | release 1.2 |
|---|---|---|---|
| `clk` may arrive later / earlier, `func` and `mbist` | at least 25 / 25 ps | 15.4 / 9.5 ps | 28.0 / 30.5 ps |
| `hclk` may arrive later / earlier | at least 25 / 25 ps | 8.7 / 99.2 ps | 40.7 / 97.6 ps |
| `md_` inputs, setup at SS / hold at FF | | 9.5 / 15.4 ps | 30.5 / 28.0 ps |
| `coef_ready`, setup at SS / hold at FF | | 16.5 / 41.9 ps | 43.4 / 40.4 ps |
| setup at SS / hold at FF inside the lane | no negative slack | +9.5 / +8.7 ps | +23.1 / +7.1 ps |
| hold buffers and hold chain cells | at most 4,419 | 2,627 | 2,735 (1,609 and 1,126) |
| power, workload at TT | at most 274 mW | 195.7 mW | 195.5 mW |
| shift power at TT, random / alternating | | 80.5 / 119.3 mW | 80.1 / 118.5 mW |
| SLVT cells | at most 28% | 0 | 421 (0.3%) |

Nothing of the specification's targets is open. The mutant check leaves one survivor that
came with release 1.0, the sequencer's early-flag clear inverted where it feeds the bypass flag,
which cannot change a port (reasoned in the Verification chapter). The two-port models count
same-cycle reads, which the bench checks; that fails the gap run on the clear inverted as a whole
without the RTL's assertions (`runs/mutant-clear-1.rst`, `runs/release-1.0.1.rst`). The
infrastructure unit bench's `sram` test is a listed miss in `signoff/pending` under a key of our
own.

The lane runs at `COLUMNS` = 4 (the requirements accept 4 to 8), and the flow takes it from RTL
to a routed, filled layout with GDS in about 10 minutes on 4 threads. The lane is one flat
level, so its timing is flat: there is no partition and no timing view between levels.

**RTL freeze.** The RTL was frozen at the commit that added `runs/rtl-freeze.rst`, with the
outline 3:2, long edges north and south, core 283.50 x 189.00 um (700 rows) and die
286.74 x 191.16 um (54,813.2 um2), filled to 62% by the placed design with scan flops before
the clock tree. A later change of `rtl/` is an ECO, except for the 32x32 interval goal, for
which the RTL may change within the frozen outline. Since the freeze the flow gated the scan
inputs and outputs by `scan_en`, raised the repair margin, gained the routed ECO stage and a
denser power grid (run ir-c4-2), and `rtl/` gained the column release (run
interval-32x32-a1), the last-tile bypass (run interval-32x32-a2) and the fix of its early
flag's clear (run r28-clear-1), and the macro clock gates (run recovery-a2). Release 1.2
changed the flow and the constraints only (the port tolerance in repair, the hold chains and the
SLVT `md_` pin flops), and its placed design fills the same core to 62.4%.

The table below is release 1.3's record. Its layout and sign-off figures come from run
signoff-c4-17 (commit 1bbb79d), the bench figures from its bench check and `tb/run.sh` on the
same RTL, and our own checks from the same build; `runs/` holds the run table and records, and
`runs/signoff.csv` the figures that signoff-c4-17 recorded.

| target | required | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, OCV | 741 ps | +21.8 ps worst setup slack (flow: +16.5 ps) | signoff-c4-17 |
| hold at FF | no negative slack | +9.3 ps (flow: +8.8 ps) | signoff-c4-17 |
| port skew at the port registers, `clk` at SS | at most 37.05 ps in `func` and `mbist`, 250 ps in `shift` (5% of the period) | 6.5 ps in `func` and `mbist` with 0 of 364 registers over, 35.5 ps in `shift` (sign-off's clocks items, whose largest is its port skew figure, 35.5 ps) | signoff-c4-17 |
| clock tolerance at the pins, every mode | `clk` and `hclk` 25 ps later and earlier | `clk` 28.4 ps later, 27.7 ps earlier; `hclk` 39.0 and 95.7 ps | signoff-c4-17, check-port-tolerance |
| placed timing before the tree, SS | within 5% of the period (-37 ps) | +13.3 ps in func (flow, detailed placement) | signoff-c4-17 |
| 16x16, all 16 types (x COLUMNS / 8) | 1,100 cycles | 2,048 at 4 columns (1,024 scaled) | signoff-c4-17, bench |
| 32x32 DCT (x COLUMNS / 8) | 270 cycles | 539 at 4 columns (269.5 scaled) | signoff-c4-17, bench |
| memory BIST, March C- over 36 macros | 6,000 cycles | 1,287 | signoff-c4-17, bench |
| no BIST logic between read-data pins and the first functional flop | every read-data pin of the 36 macros | 2,304 of 2,304 pins of 36 macros go straight into their collar's capture flops | signoff-c4-17, check-bist-path |
| cells | about 80,000, planned at 8 columns | 132,094 after synthesis at 4 columns (sign-off's count), 144,352 standard cells routed (1,512 of them hold buffers, 1,084 port hold chain cells and 2,684 spares), the fewest the line units allow (173,241 at 8) | signoff-c4-17, synth-c8-1 |
| spare cells | 1 to 3% of the standard-cell area, every site within 30 um of a spare flop | 122 clusters, 378.9 um2 (1.56%), farthest site 27.0 um | signoff-c4-17, check-spares |
| metal revision | ID 0x5244_4F01, ID[7:0] metal-programmable | 0x5244_4F01; 0x5244_4F02 and 0x5244_4FFE after metal-only trials | signoff-c4-17, metal-trial-1 |
| SLVT share | at most 28% | 0.3% (433 of 144,352 standard cells of the final netlist) | signoff-c4-17, own checks |
| scan chains | 16 within 10% of the mean | 16 of 2,113 to 2,114 flops; every chain shifts in the final netlist | signoff-c4-17, own checks |
| utilization at placement | 62% | 63.2% with the spares, 62.4% without (700 rows, die 286.74 x 191.16 um) | signoff-c4-17, own checks |
| static IR drop with the spec's bumps | 2.5% per rail, 1.5% the lane's share | 0.90% VDD, 1.09% VSS (estimate: macro power) | signoff-c4-17 |
| power, workload at TT | at most 274 mW (5% below release 1.0.1) | 196.4 mW (estimate: macro power) | signoff-c4-17 |
| scan shift power at TT | | 80.7 mW random, 119.6 mW alternating (estimate, release 1.3's layout) | shift-power-2 |
| routing M1 to M7, power on M8 and M9 | | 0 router markers, no overflow, DRC passes | signoff-c4-17 |
| equivalence of the final netlist | proved | equivalent | signoff-c4-17 |
| top-level bench | every run passes | 11 of 11 sign-off runs, on RTL and both netlists | signoff-c4-17 |
| coverage of lines and branches | 90% | 99.7% of lines, 98.5% of branches | signoff-c4-17 |
| mutants | 85% caught | 86.7% (26 of 30), control 85% (17 of 20) | signoff-c4-17, mutant-clear-1 |

The cell count is 1.7 times the planned 80,000, and above the 110,000 synthesized cells that
the requirements give as what sign-off fits on this machine; on 8 jobs the whole run took
under an hour and about 30 GB. The plan's 80,000 cells were for 8 columns, where synthesis gave
173,241, so the lane was built at 4, the fewest the engines' line units of four samples allow.
The engines hold 14,387 of the 33,833 registers and 46% of the cells, and every register costs
a flop and an inverter because the scan flops have only an inverted output. The specification's
Area section has the cells, registers and area of every unit, from `scripts/unit_table.py`. The
32x32 interval reaches its goal with one cycle to spare, once the column passes are released by
countdown and take the last row pair's first tile from a copy beside the result register
(design review R19, R21 and R28, `runs/interval-32x32-a2.rst`, `runs/r28-clear-1.rst`). Static
IR is within the 1.5% of the 2.5% budget that the specification gives the lane, with the grid
of run ir-c4-2.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog of the lane, one module per file |
| `models/` | behavioural models of the three SRAM macros with the kit's pin names |
| `model/` | the bit-exact reference model in Python and its tests |
| `tb/` | the self-checking top-level testbench |
| `tests/` | generated cases, unit benches and the bad inputs of our own checks |
| `constraints/` | SDC for the modes `func`, `mbist` and `shift` |
| `flow/` | floorplan, pins, power grid, scan, placement, clock tree, routing, final views and report scripts |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | our own checks |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | the specification, interface, review table, integration notes and chapters |
| `runs/` | the run table and records |

## Build and test

We need the sign-off command `signoff`, which judges the bench, the constraints and the layout
against `signoff/rdo_lane.toml`, together with the tools listed in `tools/README.rst`, Verilator
5, OpenROAD, Python 3 with pytest, and the ASAP7 platform in `$FLOW_HOME`. The test command is
`make ci`, which `.ci/run` calls after installing what it uses. It runs
`signoff run signoff/rdo_lane.toml --only lock,design,bench,coverage,mutants`, the model tests,
the flow through detailed routing and the final views, `signoff run --early` on the placed DEF,
our own checks on the placed and final design (the SLVT share, the four-state reset check and the BIST read path among them), the checks'
self-tests, and the equivalence proof of the final netlist. `make signoff` rebuilds from a clean
checkout to GDS and runs the whole sign-off and our checks. `doc/build.rst` lists every make
target and check.
