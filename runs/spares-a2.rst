Spare cells, md_ input windows (spares-a2)
==========================================

Run signoff-c4-16 (the first record attempt of release 1.3, ``6e32545``) gave SIGNOFF PASS, but
``make check-port-tolerance`` failed on the ``md_`` inputs: setup 25.0 ps and hold 24.3 ps at
sign-off. The setup plus hold of each ``md_`` pin (its window) was 50.9 to 57.4 ps, against 58.9
to 65.7 ps in release 1.2 (signoff-c4-15), and ``md_threshold[0]`` to ``[15]`` had lost the most.
These layouts were built in the working checkout with ``make gds`` and judged by the ECO session's
port slack and the timer on the final database with its SPEF, whose windows agreed with
sign-off's within 1 ps (50.2 against 50.9 ps at the worst pin).

Causes and changes
------------------

* Two spare clusters stood 4 to 5 um under the ``md_`` pins (x = 27.8 to 42.0 um), among the
  pins' input buffers and hold chains. Clusters now keep 15 um from every ``md_`` pin
  (``spare_pin_keepout``, ``spare_pin_clearance``). The nearest cluster then stood 19 um below
  the pins, the worst window rose from 50.2 to 52.5 ps, and the farthest site stayed 27.0 um
  from a spare flop.
* In that layout setup repair after placement remapped four ``scan_in_gate_*`` cells, and the
  tree stage's restitch, which finds them by name, stopped (design review R52). The end gates
  are now don't-touch from placement on, and restitch releases them while it reconnects them.
* The ECO balances a chain only by turning SLVT cells into LVT, which gives 1.1 ps of hold for
  4.5 ps of setup and loses 3.4 ps of window a swap. On these layouts extraction read the ``md_``
  setup 1.5 ps above the placement's estimate and the hold 3.6 ps below it (``md_threshold[1]``),
  the opposite of release 1.2's layouts, so chains aimed setup-heavy at placement came out
  hold-short and the ECO turned four cells of most ``md_`` chains. Aimed 16 ps setup-heavy, 145
  swaps left a worst window of 52.1 ps. The chains now aim hold 6 ps over setup at placement
  (``port_delay_setup_bias`` -6), and the ECO turned 24 cells of 21 chains.

=============================================  =============  ==============  =============
Layout (flow's reading, ``func``)               keep-out,      keep-out,       keep-out,
                                                bias 12        bias 16         bias -6
=============================================  =============  ==============  =============
worst ``md_`` window                            52.5 ps        52.1 ps         55.9 ps
``md_`` chain cells turned to LVT by the ECO    104            145             24
worst ``md_`` setup / hold, no tolerance        23.1 / 26.0    23.3 / 26.0     25.9 / 29.2
setup / hold, final report                      +20.8 / +9.8   +16.9 / +8.4    +16.5 / +8.8
hold buffers, chain cells                       not counted    not counted     1,512, 1,084
=============================================  =============  ==============  =============

With sign-off's offsets at their worst (setup 1.2 ps higher and hold 1.9 ps lower than the flow
on the ``md_`` pins in signoff-c4-16), the last layout should keep at least 27.1 ps of setup and
27.3 ps of hold on every ``md_`` pin. It is the candidate of release 1.3, and its record run
judges it.
