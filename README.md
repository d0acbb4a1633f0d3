# Sweetflag-RDO transform rate-distortion lane

`rdo_lane` evaluates the AV1 transform types of one residual block and returns the cheapest. A
candidate (a header and its residual) arrives on a 128-bit stream from the west. The forward
engine transforms it by rows and then by columns for every type of its mask, the quantizer
turns the coefficients into levels, and the inverse engine rebuilds the residual so that the
SSE and rate unit can price each type as SSE plus lambda times rate. The winner's cost and type
go north to mode decision and its levels east to the entropy coder. The lane is one flat ASAP7
block with 36 SRAM macros, an AHB-Lite register file, memory BIST and full scan, clocked at
1.35 GHz (741 ps).

![Placed lane, run place-c8-1](doc/images/rdo_lane_placed.png)

The picture is the placed design of run place-c8-1 (macro rows of the residual buffer at the
west, the transpose buffers along the north, row-result store and coefficient buffer along the
south), drawn by `flow/image.tcl` from `build/flow/3_3_detail.def`.

## Status

The lane is **not signed off**. The RTL, the reference model, the testbench, the constraints
for all three modes and the flow through placement exist at full size. No clock tree, routing,
GDS or whole sign-off run exists yet, and the RTL is not frozen. The checks that CI runs (lock,
design, bench and the early sign-off on the placed design) pass, except the mutant check, which
catches 24 of 30 mutants (85% asked) and stands in `signoff/pending`; the misses below are those of
the layout and the goals, which no sign-off run has judged yet. The layout figures come from
commit 0e8370e, the bench figures from commit acf5cfa, and the runs named; `runs/` holds the run
table and records.

| target | required | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, OCV | 741 ps | -213.4 ps worst setup slack at placement | place-c8-1 |
| hold at FF | no negative slack | -11.8 ps before the clock tree | place-c8-1 |
| 16x16, all 16 types (x COLUMNS / 8) | 1,100 cycles | 1,024 | bench, test=workload |
| 32x32 DCT (x COLUMNS / 8) | 270 cycles | 304, missed | bench, test=workload |
| memory BIST, March C- over 36 macros | 6,000 cycles | 1,287 | bench, test=bist |
| cells | about 80,000 | 173,241 after synthesis at COLUMNS = 8 | synth-c8-1 |
| SLVT share | at most 28% | 0% | place-c8-1 |
| scan chains | 16 within 10% of the mean | 16 of 2,595 or 2,596 flops | place-c8-1 |
| utilization at placement | 62% | 61.7% | place-c8-1 |
| static IR drop | 2.5% per rail (1.5% for the block) | not run | |
| routing M1 to M7, power on M8 and M9 | | flow settings only, not routed | |
| top-level bench | every run passes | 9 of 9 runs pass (after the R4 crossing fix) | bench |

The cell count is the first thing to settle. The engines alone take about 103,000 cells at eight
columns, and a trial synthesis at `COLUMNS` = 4 gave 110,383 cells, but the datapath does not
run at four columns yet (run record `runs/place-c8-1.rst`).

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog of the lane, one module per file |
| `models/` | behavioural models of the three SRAM macros with the kit's pin names |
| `model/` | the bit-exact reference model in Python and its tests |
| `tb/` | the self-checking top-level testbench |
| `tests/` | generated cases, unit benches and the bad inputs of our own checks |
| `constraints/` | SDC for the modes `func`, `mbist` and `shift` |
| `flow/` | floorplan, pins, power grid, scan, placement and report scripts |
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
`signoff run signoff/rdo_lane.toml --only lock,design,bench,mutants`, the model tests, the flow through
placement, `signoff run --early` on the placed DEF and our own checks. `doc/build.rst` lists every
make target and check.
