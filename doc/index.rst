=============================================
Sweetflag-RDO transform rate-distortion lane
=============================================

Specification and integration notes of ``rdo_lane``
===================================================

``rdo_lane`` is the transform rate-distortion lane of the Sweetflag-RDO AV1 and
VP9 transcoder. It prices the transform types of a residual block and returns
the cheapest one's cost to mode decision and its levels to the entropy coder.
The chip carries twenty lanes, two per encoder core. Each lane is one flat
block in ASAP7 at 1.35 GHz with 36 SRAM macros, memory BIST and full scan.

Contents
========

=============================  ==================================================
Chapter                        Content
=============================  ==================================================
`Specification`_               the design and its data flow, memories, clocks,
                               resets and modes, floorplan, power grid, timing
                               budgets, scan, BIST and throughput
`Interface`_                   ports, stream formats, output packet, ``md_``
                               port, register map, resets and the outcome where
                               requests meet
`Arithmetic`_                  transforms, quantizer, dequantizer and cost
`Engine`_                      the forward and inverse transform engines
`Datapath`_                    units, memory maps, schedule and intervals
`Quantizer and SSE`_           quantizer, dequantizer and SSE and rate RTL
`Infrastructure`_              SRAM wrappers and collars, BIST, register file,
                               crossings and resets
`Verification`_                testbench, reference model and runs
`Build and test`_              tools, make targets, own checks and CI
`Design review`_               the review of the plan and what covers each
                               finding
`Integration`_                 hand-off views, constraints, clocks, resets,
                               power, scan and BIST at the chip
=============================  ==================================================

The measured figures (area, timing, drop, intervals, BIST cycles) are in the
run records under runs/ and in the README's table of targets.

.. _Specification: specification.html
.. _Interface: interface.html
.. _Arithmetic: arithmetic.html
.. _Engine: engine.html
.. _Datapath: datapath.html
.. _Quantizer and SSE: arith_units.html
.. _Infrastructure: infrastructure.html
.. _Verification: verification.html
.. _Build and test: build.html
.. _Design review: design_review.html
.. _Integration: integration.html
