Scan inputs gated (route-c4-5)
==============================

The whole sign-off run signoff-c4-4 failed ``clocks`` on the port skew of two scan-chain
starts. With ``scan_en`` held at 0 the scan input pin of a scan flop is still timed, so the
flop that starts each chain was a port register of its ``scan_in`` pin, and two chain starts
on late gated branches arrived 38.3 ps after the port registers' mean at SS, against 37.05 ps.
The scan stage now takes each ``scan_in`` into its chain through an AND2 with ``scan_en``, as
it already did for the outputs, so in ``func`` and ``mbist`` the chain starts see a constant
and leave the port registers.

=====================================  =========  =========
stage                                  setup WNS  hold WNS
=====================================  =========  =========
detailed placement (ideal clocks)      +13.2 ps   -11.7 ps
behind the tree, repaired              +14.1 ps   +10.0 ps
global route, repaired                 +17.8 ps   +10.0 ps
final, extracted (the ECO swapped      +20.4 ps   +9.8 ps
nothing)
=====================================  =========  =========

The figures are the flow's own (``func``; ``mbist`` is the same, ``shift`` has 2.17 ns of setup
slack and +9.8 ps of hold). The placed design fills 62% of the core; the final netlist has
144,634 standard cells (110,631 RVT, 34,003 LVT), about 8,000 of them hold buffers. Global
routing used 19.5% of the tracks with no edge over capacity, and the router left no marker.
The md_threshold pin paths that bound route-c4-4 came out with margin here, so the routed ECO
found nothing to swap.
