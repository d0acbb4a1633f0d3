Early sign-off on the first placement (early-1, early-2)
=========================================================

The first CI trial ran ``signoff run --early`` on the placed DEF of place-c8-1 and failed the sdc
check with 18 of 30 items. Its report lines::

  fail driver/func: clk, hclk, hresetn and 17 more: driven by BUFx2_ASAP7_75t_R, and no [[timing.port]] gives its driver
  fail input_delay/func: scan_in[0]: no [[timing.port]] gives input_ns (the SDC has [0, 0.5] ns as written at SS)
  fail output_delay/shift: coef_data[0], coef_data[100], coef_data[101] and 127 more: no [[timing.port]] gives output_ns

Diagnosis. The specification's budgets cover the functional ports in ``func`` and ``mbist`` only.
The SDC also drives the clock, reset and scan pins through the same buffer and gives the scan
ports a tenth of the period, and in ``shift`` it keeps the functional budgets, but the sign-off
configuration stated none of this. The constraints were right and the configuration incomplete.

Fix. ``signoff/rdo_lane.toml`` now states a driver and load for ``clk``, ``hclk``, the resets and
``scan_en``, a budget for the scan ports in every mode, and the functional budgets in ``shift``.
The rerun (early-2, with 8 cores, 12 minutes) passed lock, placement, exceptions, constrained and
sdc, 30 of 30 items. It notes that ``rst_n`` and ``hresetn`` are bounded by ``set_max_delay``
alone, as asynchronous inputs should be. Slack, clocks and everything after routing were not
judged by these runs.
