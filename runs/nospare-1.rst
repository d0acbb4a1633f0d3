The cost of the spare cells (nospare-1)
=======================================

Release 1.3 added 122 spare clusters after global placement. Its layout closed at a different
setup slack, hold buffer count and power than release 1.2, but the same release also changed the
clock tree and how repair reads the port tolerance, so those differences do not give the spares'
own cost (Design review, R47). This run builds the layout of one checkout twice, with the spares
stage and without its clusters, and compares the two.

What was run
------------

A clean clone of commit 816217c with two local edits that are not committed: the spares stage
deletes every ``cluster`` line from its plan before ``flow/spares.tcl`` reads it, so that only
the revision's tie cell pairs are placed, and ``flow/spares.tcl`` loses its stop on a plan without
clusters. Synthesis and the stages up to ``3_2_scan`` are byte-equal to the release build's
(their content stamps matched); every stage from ``3_2_spares`` on ran again. ``make gds
THREADS=4`` took 294 s in all (stage seconds summed); final DEF SHA-256 32195bcf202a3f54...,
with no ``spare_`` cell. Then ``signoff run signoff/rdo_lane.toml --only slack,power`` on that
build, ``make check-floorplan`` on its placed DEF and ``make overhead`` with that sign-off's power.

The layout with spares is release 1.3 itself: its build, whose final DEF and GDS equal the
release record's, with the figures of the release sign-off (``signoff run --release`` in the
fresh clone of f22a4a0) and ``make overhead`` on that sign-off's power.

Results
-------

========================================  ==================  ==================
Figure                                    with spares (1.3)   without (nospare-1)
========================================  ==================  ==================
setup at SS, every mode (sign-off)        +21.8 ps            +26.1 ps
hold at FF, every mode (sign-off)         +9.3 ps             +9.3 ps
power, workload at TT (sign-off)          196.45 mW           194.97 mW
of it clock network                       18.28 mW            17.36 mW
of it sequential                          49.41 mW            48.85 mW
standard cells, taps and fillers aside    144,352             143,037
of them spare cells                       2,684 (378.9 um2)   0
hold buffers / port hold delays           1,512 / 1,084       1,935 / 996
clock tree buffers                        1,118 (257.0 um2)   1,093 (228.7 um2)
repair buffers and resized logic          4,718               5,617
standard-cell area                        24,242.5 um2        23,810.4 um2
utilization at placement                  63.2%               62.7%
global route wire length                  1,161,852 um        1,167,652 um
global route overflow                     0                   0
========================================  ==================  ==================

The spare cells' own power is below 0.01 mW at TT (``make overhead``: their inputs are tied and
their clocks held low, so they draw leakage only). The power difference of 1.5 mW lies in the
rest of the layout: 0.9 mW in the clock network, whose tree has 25 more buffers and 28 um2 more
buffer area with the spares in place, and 0.6 mW in the registers. Setup reads 4.3 ps lower with
the spares and hold is equal. The layout without spares needed more hold buffers (1,935 against
1,512) and more repair (5,617 against 4,718 cells), so the spares did not cost hold buffers.

How far these differences are the spares' cost, and how far the ordinary spread between two
layouts whose placement differs, this single pair does not say: the layouts diverge from
detailed placement on, and the spread of setup, hold buffers and clock power between layouts that
differ by chance alone was not measured. Within this pair the spares take 0.5 points of
utilization at placement (378.9 um2, 1.56% of the cell area), 1.5 mW at TT and 4.3 ps of setup,
and no hold buffers.

Not run: other seeds or placements of either layout, which would give the spread.
