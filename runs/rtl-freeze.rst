RTL freeze
==========

The RTL is frozen at the commit that adds this record. Its last change before the freeze is the
release of an inverse-transpose region with the size class it was taken with (design review
R20), found by a bench run at today's latencies. From here on a change of ``rtl/`` is an ECO:
the frozen RTL and scripts stay as they are, and the change comes as a patch that make applies
to a copy, with its own sign-off configuration.

The last RTL changes and their reasons:

=================================================  ==========================================
change                                             reason
=================================================  ==========================================
the inverse region is released with the class      ``+test=reset +seed=1`` leaked three
recorded at issue                                  granules after an abort (review R20)
the follow limit's index wraps over the four       the equivalence proof found the negative
candidates                                         index, which synthesis took as unknown
quantizer, SSE, retire pointer, clamp and port     placed timing of route-c4-1 and route-c4-2
output stages split or registered
=================================================  ==========================================

Frozen outline
--------------

The outline is 3:2 with the long edges north and south. It is sized from the placed design
with scan flops, before the clock tree, so that cells, taps and macros fill 62% of the core
(the specification, section Floorplan, derives it):

===================  ========================================
core                 283.50 x 189.00 um (700 rows of 0.27 um), 53,581.5 um2
die                  286.74 x 191.16 um, 54,813.2 um2
utilization          61.9% at placement (run route-c4-3)
macros               36, in the rows of the floorplan script
===================  ========================================

The figures of the frozen design at the freeze are those of run route-c4-3: synthesis
129,457 cells with 33,549 registers, +9.5 ps setup at SS and +7.0 ps hold at FF after
extraction, and no router marker. ``COLUMNS`` stays at 4, the smallest the engines support (one
line unit of four columns). The synthesized count is above the 110,000 cells that the
requirements give as what sign-off fits on this machine, so the whole sign-off run is made on 2
jobs with a patience of 3, and its memory is watched.

Changes of ``rtl/`` after the freeze, made for the 32x32 interval goal only and within the
frozen outline: the column release by countdown (commit f0daf31, run interval-32x32-a1) and the
last-tile bypass (branch r19b, run interval-32x32-a2).
