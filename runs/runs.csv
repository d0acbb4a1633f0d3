run,date,commit,columns,stage,cells,registers,wns_func_ps,tns_func_ps,wns_mbist_ps,hold_ff_ps,overflow,drc,core_area_um2,utilization_pct,note
synth-c8-1,2026-12-23,2cfd1e7,8,synthesis,173241,41539,-731,,,,,,,,"ideal clocks, before repair; 2.2x the planned 80,000 cells"
synth-c4-trial,2026-12-23,2cfd1e7+COLUMNS=4,4,synthesis,110383,29707,-717,,,,,,,,"trial only: the datapath does not yet run at 4 columns"
place-c8-0,2026-12-23,0e8370e,8,detailed placement,185433,41535,-213.4,-231745.3,-213.4,-11.8,0 (trial global route),,81629,49.6,"first outline of 864 rows, too large; sized the outline of place-c8-1"
place-c8-1,2026-12-23,0e8370e+flow edits,8,detailed placement,185201,41535,-248.4,-248053.1,-248.4,-14.6,0 (trial global route),,65509,61.7,"774 rows; scan swapped and stitched, before clock tree; early sign-off fails only on missing port entries"
early-1,2026-12-23,38b903b,8,early sign-off on placed DEF,185201,41535,,,,,,,65509,61.7,"sdc failed 18 of 30: no driver or budget for clocks, resets and scan ports, none in shift"
early-2,2026-12-23,7da533e,8,early sign-off on placed DEF,185201,41535,,,,,,,65509,61.7,"lock, placement, exceptions, constrained and sdc pass (30 of 30)"
route-c4-0,2026-12-23,067463d+flow edits+COLUMNS=4,4,detailed route,,,,,,,0,1884,65509,51,"netlist at 4 columns, not yet functional; 1708 markers at the residual buffer's pin edge, 1 nm short of an M3 track"
route-c4-1,2026-12-23,067463d+flow edits+COLUMNS=4,4,GDS,143314,32609,6.7,0,6.7,6.3,0,0,65509,51,"netlist at 4 columns, not yet functional; sign-off slack: setup +12.9 ps at SS, hold +1.0 ps at FF; 9769 hold buffers"
route-c4-2,2026-12-23,c224597,4,GDS,129321,33533,7.6,0,7.6,7.9,0,0,53582,61.8,"four-column lane, 700 rows; flow figures, extracted"
ir-c4-1,2026-12-24,9429b36+grid edits,4,GDS,,,6.0,0,6.0,4.9,0,0,53582,,"denser M5, M7, M8 and M9, bumps on 16 um pads; static IR 1.58% VDD, 1.75% VSS (sign-off)"
route-c4-3,2026-12-24,71fb847,4,GDS,129457,33549,9.5,0,9.5,7.0,0,0,53582,61.9,"frozen RTL (R20 fix), sizing at placement (+12.9 ps before the tree), grid of ir-c4-1; flow figures, extracted; final netlist equivalent"
signoff-c4-3,2026-12-24,2defcc0,4,whole sign-off,129421,,6.2,,,6.7,0,0,53582,61.9,"make signoff from clean: gatesim (fault names in the flat netlist) and clocks (port skew at chain ends) fail, record missing; 25 checks pass"
route-c4-4,2026-12-24,ed86aec,4,GDS,129457,33549,7.9,0,7.9,4.6,0,0,53582,61.8,"scan_out gated by scan_en, repair 10 ps over setup, ECO of 20 threshold-voltage swaps; flow figures, extracted"
signoff-c4-4,2026-12-24,ed86aec,4,whole sign-off,129421,,2.9,,,5.3,0,0,53582,61.8,"SIGNOFF FAIL: clocks (port skew 38.3 ps at two chain starts, listed); goals open; 26 checks pass; recorded runs/signoff.csv"
route-c4-5,2026-12-24,ee0b233,4,GDS,129457,33549,20.4,0,20.4,9.8,0,0,53582,61.9,"scan_in gated by scan_en too; the ECO swapped nothing; flow figures, extracted"
signoff-c4-5,2026-12-24,ee0b233,4,whole sign-off,129421,,12.9,,,9.7,0,0,53582,61.9,"every measured item passes; clocks failed only on two stale pending rows (removed after); goals open; recorded runs/signoff.csv"
interval-32x32-a1,2026-12-24,f0daf31,4,GDS,131689,33594,10.1,0,10.1,8.9,0,0,53582,62.1,"column release by countdown in both engines; 32x32 interval 561 -> 548 cycles against 540, missed; flow figures, extracted"
signoff-c4-6,2026-12-24,5cfa769,4,whole sign-off,129421,,12.9,,,9.7,0,0,53582,61.9,"make signoff from a clean clone; SIGNOFF OPEN, only the 32x32 interval goal open; own checks incl. BIST read path pass"
views-1,2026-12-24,bdf6a15,4,hand-off views,,,20.4,0,20.4,9.8,0,0,53582,61.9,"make views from the routed build of route-c4-5 (rebuilt at 22f460f) in 24 min; stand-alone SDC equal to the helper within 0.05 ps, models within 0.5 ps optimistic of the netlist; every view read back"
ir-c4-2,2026-12-24,6aa72ab,4,GDS,129457,33549,21.4,0,21.4,9.2,0,0,53582,61.9,"M8/M9 straps 2.0 um every 6.0 um, macro M6 at 2.7 um; static IR 1.29% VDD, 1.43% VSS (was 1.58%, 1.75%); DRC passes; flow figures"
signoff-c4-7,2026-12-24,fee4bb9,4,whole sign-off,131650,,7.1,,,9.7,0,0,53582,62.1,"make signoff from a clean clone with --record; SIGNOFF OPEN, only the 32x32 goal open (548 cycles); IR 1.29%/1.44%; own checks and make views pass"
interval-32x32-a2,2026-12-24,62c2320,4,GDS,132312,33833,8.4,0,8.4,8.0,0,0,53582,62.4,"last-tile bypass at 32x32 in both feeds; 32x32 interval 548 -> 539 cycles against 540, met in the bench; flow figures, extracted"
tb-gap-1,2026-12-24,b86419f,4,bench,,,,,,,,,,,"workload fails above 540 (32x32) and 2,200 (16x16) cycles, tile_bypass mutant caught at 548; +test=gap reaches the R28 window and the sequencer check fires on the unchanged RTL (listed miss)"
r28-clear-1,2026-12-24,4f992cb,4,GDS,132188,33833,5.9,0,5.9,7.7,0,0,53582,62.6,"sequencer clears the early flag also for a row pass issued the cycle before a 32x32 countdown ends; +test=gap passes; sign-off --only slack +19.1 ps setup, +8.0 ps hold"
signoff-c4-8,2026-12-24,14bcfed,4,whole sign-off,132280,,1.7,,,6.6,0,0,53582,62.4,"make signoff from a clean clone with --record; SIGNOFF PASS (28 checks), 32x32 at 539 cycles; own checks pass; setup margin 1.7 ps on md_threshold pin paths"
mutant-clear-1,2026-12-24,308aea6,4,bench,,,,,,,,,,,"count of same-cycle reads in the two-port models, checked by the bench; the inverted clear fails +test=gap without assertions; sign-off survivor 9 stays (equivalent at the ports, reasoned)"
signoff-c4-9,2026-12-24,9619ace,4,whole sign-off,132152,33833,19.1,,,8.0,0,0,53582,62.6,"make signoff from a clean clone with --record; SIGNOFF PASS (28 checks); own checks pass; IR 1.30%/1.48%; 288.7 mW"
views-2,2026-12-24,9619ace,4,views,,,,,,,,,,,"make views on the signoff-c4-9 database; views: 0 items failed; models at most 0.4 ps optimistic"
release-1.0,2026-12-24,9619ace,4,release,132152,,19.1,,,8.0,0,0,53582,62.6,"signoff run --release: SIGNOFF PASS (29 checks, record 34 of 34); its commit holds the record of signoff-c4-8"
checks-final-1,2026-12-24,9619ace,4,own checks,,,,,,,,,,,"scan shift, four-state reset and SLVT share on the final netlist of signoff-c4-9: 16 of 16 chains, 8 of 8 outputs known, 0 of 148748 SLVT; checks-final-selftest 3 of 3 fail as they should"
overhead-1,2026-12-24,9619ace,4,measurement,148748,,,,,,,,,,"make overhead on the release build of signoff-c4-9: 8838 hold buffers (scan 6941, other 1412, port 451, macro input 34; 743.5 um2), 3463 of 4796 scan pairs across clock branches buffered; 220.7 mW in instances.tsv (macros 63.6%, registers 22.3%, clock network 8.1%) plus 68.0 mW macro estimate; macro leads 19.5 to 47.5 ps at FF; with the workload's pin activity, 17576 flops clocked in half the cycles or more with data under 10% take 22.57 mW internal (enable 8.86, plain 13.69), gating the enable flops saves at most 7.96 mW"
correlation-1,2026-12-24,9619ace,4,timing correlation,,,,,,,,,,,"flow sessions against signoff-c4-9 on the release database: joint-input timing off and SPEF before the constraints; ECO and final report both +14.0 ps; ports within 1.1 ps (p90), registers 3 to 10 ps pessimistic, hold within 2.9 ps; hold margin 6 ps"
recovery-a1,2026-12-24,150c1d4,4,gds,132152,33833,16.1,0.0,16.1,10.2,0,0,53582,62.4,"chains restitched by leaf after the tree, hold margin 6 ps: 2,763 hold buffers (8,838 before), 141,935 routed cells; own checks pass; signoff --only slack,electrical: setup +18.1 ps, hold +9.0 ps"
signoff-c4-10,2026-12-25,5571810,4,whole sign-off,132152,33833,18.1,,,9.0,0,0,53582,62.4,"make signoff --record, recovery attempt 1: SIGNOFF FAIL, 27 passed, clocks 21 of 24 (scan_lockup_0/CLK slew 138 ps at TT against 60, the restitch moved the latch); power 287.9 mW"
release-1.0.1,2026-12-25,c2ab601,4,release,132152,,19.1,,,8.0,0,0,53582,62.6,"clean clone: make signoff SIGNOFF PASS (29 checks, record 34 of 34); own checks pass on the final netlist; checks-final-selftest 3 of 3; views-3: 0 items failed, tables match; signoff run --release SIGNOFF PASS (29 checks)"
signoff-c4-11,2026-12-25,9d5f79f,4,whole sign-off,132152,33833,15.9,,,3.3,0,0,53582,62.4,"make signoff --record, recovery attempt 1 mended: SIGNOFF FAIL, 27 passed, gatesim 11 of 22 (same-word read count armed too early in a random start; models mended in a25d787); clocks 24 of 24; power 288.1 mW; record not committed"
signoff-c4-12,2026-12-25,fe695b2,4,whole sign-off,132152,33833,15.9,,,3.3,0,0,53582,62.4,"make signoff --record in a clean clone, recovery attempt 1 with the mended models: SIGNOFF PASS (28 checks, record written, not committed); power 288.09 mW"
signoff-c4-13,2026-12-25,e5d9447,4,whole sign-off,,,,,,,,,53582,,"make signoff --record in a clean clone, recovery attempt 2 (macro clock gates): equiv FAIL (48 of 64 macro gates hung below their buffer's gate in the tree, clock differs from synthesis); stopped after it, slack 63 of 63"
recovery-a2,2026-12-25,179c9f1,4,measurement,142283,33833,9.5,,,8.7,0,0,53582,62.8,"make overhead on the build of signoff-c4-14, macro clock gates: macros 140.45 to 48.10 mW in instances.tsv (internal 135.75 to 43.40), 2,627 hold buffers (scan 622, port 813, macro input 23, other 1,169), macro leads 31.1 to 68.6 ps at FF"
signoff-c4-14,2026-12-25,179c9f1,4,whole sign-off,132223,33833,9.5,,,8.7,0,0,53582,62.8,"make signoff --record in a clean clone, recovery attempt 2 (macro clock gates, gates no lower than the buffer's gate, 12% global-route reserve): SIGNOFF PASS (28 checks, record written); power 195.72 mW; own checks pass; the record of release 1.1"
views-4,2026-12-25,179c9f1,4,hand-off views,142283,,,,,,,,53582,,"make views THREADS=8 in the clone of signoff-c4-14: views 0 items failed, pin order table matches; integration tables differed from release 1.0.1's as expected and were written by make doc-integration VIEWS_RUN=views-4, port margins by make doc-port-margins SIGNOFF_RUN=signoff-c4-14"
release-1.1,2026-12-25,8f00bfb,4,release,132223,,9.5,,,8.7,0,0,53582,62.8,"fresh clean clone: make signoff SIGNOFF PASS (29 checks, record 34 of 34); own checks pass on the final netlist; checks-final-selftest failed (its generator passed over 1,000 scan flops behind hold buffers, 335 exist), 3 of 3 with the mended generator on the same build; views-5: 0 items failed, tables and port margins match; signoff run --release SIGNOFF PASS (29 checks)"
views-5,2026-12-25,8f00bfb,4,hand-off views,142283,,,,,,,,53582,,"make views THREADS=4 in the release clone of 8f00bfb: views 0 items failed; pin order, 3 integration tables and port margins match"
port-paths-1,2026-12-25,2b264e7,4,measurement,142283,,7.0,,,16.4,,,53582,,"make port-paths on the hand-off netlist and SPEF of release 1.1 (build of signoff-c4-14), func at SS and FF: md_ inputs setup 7.0 / hold 16.4 ps (sign-off 9.5 / 15.4), 75.4 ps of clock spread between the reference register and the pin flops with no reconvergence credit, RVT hold buffers at 2.4 ps of setup per ps of hold; coef_ready 14.4 / 42.0, AHB hold 8.3"
tolerance-a1,2026-12-25,0336921+uncommitted,4,timing sign-off,,,21.5,0,,9.9,0,0,53582,,"attempt 1: SLVT hold chains balanced at placement, repair with 25 ps port tolerance; signoff --only timing: md_ inputs 27.0 / 20.1 ps (hold short), AHB hold 26.1, res_ hold 30.3, coef_ready setup 46.8; 934 chain cells, 1,645 hold buffers"
tolerance-a2,2026-12-25,0336921+uncommitted,4,hand-off views,141991,,17.4,0,,7.1,0,0,53582,,"attempt 2: md_ pin flops SLVT SDFHx2, SLVT input buffers, chains with setup in hand balanced by SLVT-to-LVT swaps in the ECO; hand-off netlist md_ 29.5 / 28.7 ps, res_ 72.6 / 41.5, coef_ready 38.3 / 41.0, AHB 992.9 / 41.1; 1,126 chain cells, 1,609 hold buffers, 421 SLVT cells"
shift-power-1,2026-12-25,bc0971d,4,measurement,141991,33869,,,,,,,,,"make shift-power at TT on the final netlist and SPEF: release 1.1 (signoff-c4-14 build) 80.50 mW random / 119.28 mW alternating, release 1.2 (tolerance-a2 build) 80.08 / 118.45 mW; macros 34.89 / 39.32 mW; fails on a SPEF cut after its first net"
signoff-c4-15,2026-12-25,783898e,4,whole sign-off,132039,33869,23.1,,,7.1,0,0,53582,63.4,"make signoff SIGNOFF_ARGS=--record in a clean clone, port tolerance attempt 2: SIGNOFF PASS (28 checks, record written); power 195.46 mW; port groups at least 28.0 ps of setup and hold in every mode (md_ 30.5 / 28.0, AHB hold 40.7); port skew 22.8 ps as sign-off's figure (clk in shift at SS), 19.9 ps in func and mbist at SS; IR 0.90 / 1.09%; the record of release 1.2"
views-6,2026-12-25,0ca1a41,4,hand-off views,141991,,,,,,,,53582,,"make views THREADS=8 in the clone of signoff-c4-15: views 0 items failed, pin order table matches; integration tables differed from release 1.1's as expected and were written by make doc-integration VIEWS_RUN=views-6, port margins by make doc-port-margins SIGNOFF_RUN=signoff-c4-15; check-port-tolerance PASS; hclk's mean arrival 161.5 ps at SS (203.5 in release 1.1)"
release-1.2,2026-12-25,f05f559,4,release,132039,33869,23.1,,,7.1,0,0,53582,63.4,"fresh clean clone: make signoff SIGNOFF PASS (29 checks, record 34 of 34); own checks pass on the final netlist, check-port-tolerance PASS; checks-final-selftest 4 of 4; views-7: 0 items failed, tables and port margins match; signoff run --release SIGNOFF PASS (29 checks, record 34 of 34)"
views-7,2026-12-25,f05f559,4,hand-off views,141991,,,,,,,,53582,,"make views THREADS=6 in the release clone of f05f559 beside its sign-off: views 0 items failed; pin order, 3 integration tables and port margins match"
hclk-tree-1,2026-12-25,f05f559,4,clock tree,,,,,,,,,,,"hclk tree of release 1.1 (8f00bfb, signoff-c4-14 build) against release 1.2 (signoff-c4-15 build): mean arrival at SS 203.5 to 161.5 ps; BUFx8 at levels 2 and 3 and 19 leaves became BUFx12f with 16 leaves (34.4 ps) and the root moved to the pin (9.1 ps), after global placement changed with the SLVT cells in the database and the Liberty set; tree stage rerun at 4 threads byte-identical for both releases, swapped scripts give the tree of the placed database; global placement rerun identical; placement seeds 2 and 3 gave 4-level trees at 162.6-164.3 and 153.4-156.5 ps by the tree stage's estimate (174.7-176.5 for release 1.2), not routed"
spares-a1,2026-12-25,a44012d,4,timing sign-off,145604,,21.2,0,,9.1,0,0,53582,63.2,"first layouts with 122 spare clusters and the revision pairs: the first left the 488 spare clocks open (check-spares failed); the second, signoff --only timing,clocks: setup +21.2, hold +9.1, port skew func 23.3 ps, md_ inputs 27.0 / 24.1 ps (hold 0.9 ps short of the tolerance); spares 378.9 um2, 1.56%, farthest site 27.0 um; hold buffers 2,379"
signoff-c4-16,2026-12-25,6e32545,4,whole sign-off,132090,,21.2,,,9.1,0,0,53582,63.2,"make signoff SIGNOFF_ARGS=--record in a clean clone, candidate of release 1.3 with the chain balance counting sign-off's offsets: SIGNOFF PASS (28 checks, record written); own checks pass but check-port-tolerance: md_ inputs 25.0 / 24.3 ps; md_threshold[0] to [15] windows 50.9 to 56 ps (59 to 61 in release 1.2) under two spare clusters below the md_ pins; record not used"
views-8,2026-12-25,6e32545,4,hand-off views,145604,,,,,,,,53582,,"make views THREADS=6 in the clone of signoff-c4-16 beside its sign-off: views 0 items failed, check-handoff 3 of 3 files equal to what DRC and LVS read, pin order table matches; integration tables differed as a new layout's must; not used"
signoff-c4-17,2026-12-25,1bbb79d,4,whole sign-off,132094,,21.8,,,9.3,0,0,53582,63.2,"make signoff SIGNOFF_ARGS=--record in a clean clone, release 1.3 candidate (spares kept 15 um from md_ pins, chains aimed hold-heavy, end gates don't-touch): SIGNOFF PASS (28 checks, record written); own checks pass: spares 7 of 7 (1.56%, 27.0 um), chains, SLVT 0.3%, scan shift, xcheck, BIST path, sdc environment; check-port-tolerance PASS (md_ 27.7 / 28.4 ps, clk 28.4 later / 27.7 earlier, hclk 39.0 / 95.7); port skew func 6.5 ps, shift 35.5 ps; power 196.45 mW; IR 0.90 / 1.09%; 144,352 cells, 1,512 hold buffers, 1,084 chain cells; final DEF and GDS equal to the working build's byte for byte"
views-9,2026-12-25,1bbb79d,4,hand-off views,144352,,,,,,,,53582,,"make views THREADS=6 in the clone of signoff-c4-17: views 0 items failed, check-handoff 3 of 3 files equal, pin order table matches; the integration tables and port margins were written into the chapter from this build and signoff-c4-17; hclk mean arrival at SS 155.9 ps"
metal-trial-1,2026-12-25,8e05e89,4,metal ECO trial,144352,,21.8,,,9.3,0,0,53582,,"not released: trial/metal-1 on the signoff-c4-17 layout (equal DEF and GDS): make eco-metal 35 s, 10 edits, 9 nets, 0 markers; ID 0x5244_4F02 and, all bits flipped, 0x5244_4FFE in gate simulation; make trial-signoff: frozen PASS (base layers, pins, outline 0 changes; 0 cells added, removed, resized or moved; 7 nets rerouted), equiv, rtl, lvs, drc, slack pass; SIGNOFF FAIL on bench and gatesim (locked bench expects ID 0x01, and test=bist sees STATUS[6] one hclk after STATUS[5]), coverage, mutants, goals and record following from them"
views-10,2026-12-25,f22a4a0,4,hand-off views,144352,,,,,,,,53582,,"make views THREADS=6 in the fresh release clone of f22a4a0 beside its sign-off: views 0 items failed, check-handoff 3 of 3, pin order, 3 integration tables and port margins match"
release-1.3,2026-12-25,f22a4a0,4,release,132094,,21.8,,,9.3,0,0,53582,63.2,"fresh clean clone: make signoff SIGNOFF PASS (29 checks, record 34 of 34), own checks pass, check-port-tolerance PASS; checks-final-selftest 8 of 8 once two stale patterns were fixed (3682637, e7db445); views-10 match; final DEF 433f8f15..., GDS b8bd7bca...; signoff run --release SIGNOFF PASS (29 checks, record 34 of 34)"
shift-power-2,2026-12-25,224d9a0,4,measurement,144352,,,,,,,,,,"make shift-power at TT on the release 1.3 layout (final DEF 433f8f15...): first attempt stopped on 2701 of 153248 bare drivers, 2440 of them the open spare outputs; with those listed apart 261 bare, 80.71 mW random / 119.56 mW alternating (release 1.2: 80.08 / 118.45)"
nospare-1,2026-12-25,816217c+no clusters,4,cost of spares,143037,,26.1,,,9.3,0,,53582,62.7,"the release 1.3 checkout with the spares plan emptied of clusters (revision pairs kept), not committed: signoff --only slack,power setup +26.1 / hold +9.3 ps, 194.97 mW (1.3: +21.8 / +9.3, 196.45); 1,935 hold buffers + 996 port hold delays (1.3: 1,512 + 1,084); clock network 17.36 mW (1.3: 18.28); utilization 62.7% (1.3: 63.2%); spare cells own < 0.01 mW"
signoff-head-10,2026-12-25,020080a,4,whole sign-off,132094,,21.8,,,9.3,0,0,53582,63.2,"make signoff THREADS=8 on the build of main after release 1.3 (same final DEF 433f8f15... and GDS b8bd7bca... as the release): SIGNOFF PASS, 29 checks, record 34 of 34; own checks pass with the reworked spare reach rule; port margins 25 ps PASS; CI clean clone of d444de0 exit 0 in 27 min"
views-11,2026-12-25,ee96d58,4,hand-off views,144352,,,,,,,,53582,,"make views THREADS=6 on the build of main after release 1.3 (same final DEF and GDS as the release): views 0 items failed, check-handoff 3 of 3, pin order, 3 integration tables and port margins match doc/integration.rst"
lane-fixes-1,2026-12-26,afcf93e,4,unit benches,,,,,,,,,,,"five faults of release 1.3 each with a unit test that fails on cc6aef9's RTL and passes on the mended RTL: lane fixes narrow 49 of 122 candidates wrong before; bist_boundary 17 of 25 cases before; bist_restart, reset_core_status, idle_commit fail before on every seed; tb/run.sh 12 passed on the mended RTL; bist_mode paths on the release 1.3 layout with the new constraints: setup +126.2 / hold +32.8 ps, 2,261 endpoints; the infrastructure bench's macros were unclocked since release 1.1 (bist, bist_fault, reset_requests failed unseen)"
signoff-c4-18,2026-12-26,35470e1,4,whole sign-off,133242,,14.9,,,9.7,0,0,53582,63.2,"make signoff THREADS=8 SIGNOFF_ARGS=--record in a clean clone of the mended RTL and constraints (new layout run): SIGNOFF PASS (27 checks; lock n/a outside the project's folder; record written, 32 figures); own checks pass but check-port-tolerance: md_ inputs setup at SS 14.9 ps under 25 (hold 27.2; windows 49 to 57 ps per pin, chains hold-heavy); clk may arrive 27.2 later / 14.9 earlier, hclk 35.3 / 89.5; port skew 24.7 ps; power 195.11 mW; IR 0.89 / 1.09%; 146,038 cells, 2,031 hold buffers, 1,218 chain cells; bist_mode paths setup +108.4 / hold +35.5 ps over 2,262 endpoints; mutants 26 of 30 (new survivor: fail map bit 3 of the fabric view stuck at 0); final DEF 932598d0..., GDS 8f4a28e4..., equal to the working build's"
views-12,2026-12-26,35470e1,4,hand-off views,146038,,,,,,,,53582,,"make views THREADS=6 in the clone of signoff-c4-18: views 0 items failed, check-handoff 3 of 3 files equal, pin order table matches; the integration tables and port margins written into the chapter from this build and signoff-c4-18 (VIEWS_RUN and SIGNOFF_RUN defaults renamed); clk mean arrival at SS 331.6 ps, hclk 151.5 ps"
shift-power-3,2026-12-26,6f588d8,4,measurement,146038,,,,,,,,,,"make shift-power at TT on the release 1.4 layout (final DEF 932598d0..., the build of signoff-c4-18): 80.64 mW random, 119.69 mW alternating (release 1.3: 80.71 / 119.56)"
release-1.4,2026-12-26,00a4275,4,release,133242,,14.9,,,9.7,0,0,53582,63.2,"fresh clean clone beside the project's folder: make signoff SIGNOFF PASS (29 checks, lock 3 of 3, record 34 of 34), own checks pass with the clock tolerance's md_ miss passing as listed (port-tolerance), exit 0; final DEF 932598d0..., GDS 8f4a28e4..., equal to signoff-c4-18's"
views-13,2026-12-26,00a4275,4,hand-off views,146038,,,,,,,,53582,,"make views THREADS=6 in the release clone: views 0 items failed, check-handoff 3 of 3, pin order, 3 integration tables and port margins match doc/integration.rst"
metal-trial-2,2026-12-26,cc6aef9,4,metal ECO trial,144352,,,,,,,,53582,,"not released: make trial-synth trial-eco trial-id trial-revision at cc6aef9 (make gds gave release 1.3's final DEF 433f8f15... and GDS b8bd7bca...): eco-metal 43 s and 45 s, ID 0x5244_4F01 base, 0x5244_4F02 trial, 0x5244_4FFE all bits; trial-signoff not run"
port-eco-1,2026-12-26,c6451ae,4,chain ECO,146037,,23.2,,,9.7,0,0,53582,63.2,"make gds THREADS=8 in the working checkout (5_3_eco DEF equal to release 1.4's, 932598d0...), then the chain ECO: 5_4_ports 48 changes to 47 cells, 5_5_ports 35 changes, 0 router markers; signoff --only slack (830 s): slack 63 of 63, setup +23.2 ps, hold +9.7 ps, md_ inputs 26.5 / 26.6 ps (release 1.4: 14.9 / 27.2), clk may arrive 26.6 later / 26.5 earlier; on release 1.4's build sign-off read the md_ pins 0.2 to 1.2 ps (setup) and 0.5 to 1.3 ps (hold) below the ECO session; final DEF da71d7f1..., GDS dd5ade78..."
signoff-c4-19,2026-12-26,d8d49a2,4,whole sign-off,133242,,23.2,,,9.7,0,0,53582,63.2,"make signoff THREADS=8 SIGNOFF_ARGS=--record in a clean clone beside the project's folder: SIGNOFF PASS (28 checks, lock 3 of 3; record written, 32 figures); own checks pass, check-port-tolerance with no pending row (every group keeps 25 ps); md_ inputs setup 26.5 / hold 26.6 ps, clk may arrive 26.6 later / 26.5 earlier, hclk 35.3 / 89.5; port skew 24.7 ps; power 195.11 mW; IR 0.89 / 1.09%; 146,037 cells, 2,031 hold buffers, 1,217 chain cells; SLVT 494; mutants 26 of 30; final DEF da71d7f1..., GDS dd5ade78..., equal to port-eco-1's"
shift-power-4,2026-12-26,d8d49a2,4,measurement,146037,,,,,,,,,,"make shift-power at TT on the release 1.5 layout (final DEF da71d7f1..., the working build equal to signoff-c4-19's): 80.64 mW random, 119.69 mW alternating, the same as release 1.4's (shift-power-3)"
views-14,2026-12-26,d8d49a2,4,hand-off views,146037,,,,,,,,53582,,"make views THREADS=8 in the clone of signoff-c4-19: views 0 items failed, check-handoff 3 of 3 files equal, pin order table matches; check-integration-tables failed on the release 1.4 tables (standard cells 146,038 against 146,037), as it should; the integration tables and port margins then written into the chapter from this build and signoff-c4-19 (VIEWS_RUN and SIGNOFF_RUN defaults renamed), and both checks and check-port-tolerance pass; clk mean arrival at SS 331.6 ps, hclk 151.5 ps"
release-1.5,2026-12-26,e1e3a92,4,release,133242,,23.2,,,9.7,0,0,53582,63.2,"fresh clean clone beside the project's folder: make signoff SIGNOFF PASS (29 checks, lock 3 of 3, record 34 of 34), own checks pass with no pending row for the clock tolerance (every group keeps 25 ps), exit 0; signoff --release SIGNOFF PASS (29 checks, 62 min); checks-final-selftest 13 of 13; final DEF da71d7f1..., GDS dd5ade78..., equal to signoff-c4-19's; CI in a fresh clone of e1e3a92 exit 0 in 43 min"
views-15,2026-12-26,e1e3a92,4,hand-off views,146037,,,,,,,,53582,,"make views THREADS=6 in the release clone: views 0 items failed, check-handoff 3 of 3, pin order, 3 integration tables and port margins match doc/integration.rst"
signoff-head-11,2026-12-27,1d9f9b2,4,whole sign-off,133242,,23.2,,,9.7,0,0,53582,63.2,"new machine, empty build: make gds THREADS=8 gave the release 1.5 final DEF da71d7f1... and GDS dd5ade78...; make signoff THREADS=8 SIGNOFF PASS (29 checks, record 34 of 34), own checks pass, port margins 25 ps PASS; CI clean clone of 1d9f9b2 exit 0 in 44 min"
