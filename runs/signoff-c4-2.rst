Whole sign-off before the freeze, stopped (signoff-c4-2)
========================================================

``signoff run signoff/rdo_lane.toml -j 2`` ran on the routed lane of commit 33986f1 (sizing at
placement, the grid of route-c4-2, the RTL before the R20 fix), from a clean clone with the
flow's outputs copied in. It was stopped after 88 minutes, once the R20 fix and the new grid had
made its layout stale, with the checks below reported. DRC had checked 31 of its 116 windows,
at about 2.4 minutes a window on the run's two jobs, which is what showed that a whole run on
two jobs takes several hours at this size.

::

  PASS  lock         2 of 2       PASS  macros      15 of 15
  PASS  size         2 of 2       PASS  rtl          6 of 6
  PASS  structure    7 of 7       PASS  bench       13 of 13
  PASS  design      14 of 14      PASS  coverage     3 of 3
  PASS  grid         7 of 7       PASS  parasitics   3 of 3
  PASS  crossings    9 of 9       PASS  electrical  19 of 19
  PASS  lvs          7 of 7       PASS  corners     14 of 14
  PASS  equiv        6 of 6       PASS  slack       63 of 63
  PASS  placement    4 of 4       PASS  power        4 of 4
  PASS  routing      6 of 6       OPEN  ir           0 of 2 (listed then)
  N/A   antenna      the kit has no antenna rules

Static IR read 8.82% on VDD and 5.91% on VSS, as in signoff-c4-1, and run ir-c4-1 then reworked
the grid. The crossings and structure entries written after signoff-c4-1 pass. Gate simulation,
DRC, clocks, SDC, goals and the mutants had not reported when the run was stopped, so this run
gives no verdict on them.
