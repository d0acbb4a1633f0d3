First sign-off runs on the routed lane (signoff-c4-1)
=====================================================

The routed layout of run route-c4-2 went through the sign-off command twice, side by side on
2 jobs each: ``--only timing,layout --out build/so_tl`` and a whole run into
``build/signoff/rdo_lane``. Both started from the configuration of commit 20be741, before the
crossing and structure entries were written. The lines below are from their logs; the whole run
had not ended when this record was written, so checks it had not reported are marked so.

Results
-------

::

  PASS  lock         2 of 2 items passed
  PASS  size         2 of 2 items passed
  FAIL  structure    5 of 7 items passed
          fail constant_output: 1 constant outputs not listed ... hresp
          fail unread_input: 37 unread inputs not listed ... haddr[0], haddr[1], hburst[0] ...
  PASS  design       14 of 14 items passed
  PASS  grid         7 of 7 items passed
  PASS  lvs          7 of 7 items passed
  FAIL  crossings    2 of 4 items passed
          fail unlisted/func: 670 crossings with no [[crossing]] entry ...
  PASS  placement    4 of 4 items passed
  PASS  equiv        6 of 6 items passed
  PASS  power        4 of 4 items passed
  PASS  macros       15 of 15 items passed
  FAIL  ir           0 of 2 items passed
          fail drop/VDD: 8.8249 % (at most 2.5), 61.8 mV at u_inv_transpose.g_bank[3].u_sram.u_macro
          fail drop/VSS: 5.897 % (at most 2.5), 41.3 mV at u_fwd_transpose.g_bank[7].u_sram.u_macro
  PASS  electrical   19 of 19 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  slack        63 of 63 items passed
  PASS  corners      14 of 14 items passed
  PASS  routing      6 of 6 items passed
  N/A   antenna      the kit has no antenna rules

The lane meets setup and hold at SS and FF in all three modes with extracted parasitics and OCV,
and the slew, capacitance and routing checks. LVS traces the GDS's metal to the cells' pins (the
kit has no LVS deck) and passes, and the final netlist is proved equal to the RTL.

Structure and crossings
-----------------------

The 37 unread inputs are the AHB bits that the register map never needs (address bits 1:0,
``hburst``, ``hprot``, ``hsize``, ``htrans[0]`` and ``hwdata[31:8]``), and ``hresp`` is tied to
OKAY. Both are as the interface defines, and the configuration now allows them with that reason.
The configuration had no ``[[crossing]]`` entries. With entries for the toggle handshakes, the two
resets and the data qualified by the handshakes (the staged tables and the status snapshot),
``signoff run --only crossings --out build/so_cross -j 1`` passed.

Static IR
---------

With the bump feed points of the specification (24 VDD and 20 VSS points on the M9 straps), the
drop is 8.8% on VDD and 5.9% on VSS, against 2.5%, and the worst points are macros of the
transposes. The macros' supply pins on M4 are reached only by the M5 straps that cross them, and
the grid has not yet been reworked for the bump model. Both items stand in ``signoff/pending``.

Not reported yet
----------------

The whole run repeated the timing result (slack 63 of 63, electrical 19 of 19, corners, parasitics
and macros pass). Clocks, gate simulation, bench, coverage and mutants on the netlist,
DRC, goals and the rest had not reported at the time of this record. CI's own runs of lock,
design, bench, coverage and mutants pass.
