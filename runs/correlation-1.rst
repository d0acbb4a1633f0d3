Flow timing against sign-off (correlation-1)
============================================

On the release build (signoff-c4-9, commit 9619ace) the ECO stage read +22.6 ps of setup slack
on the routed database, the flow's final report +5.9 ps, and sign-off +19.1 ps. Both flow
sessions extract with the same rules, so the ECO stage was blind to the paths that it is there to
mend. We timed the final database in sessions of our own with one thing changed at a time.

Two causes, both in how a session is set up:

* The layout tool times the inputs of a gate that carry one signal as switching together. In a
  session with the ``func`` straps it found such inputs on the inverse engine's gather logic and
  added 12 to 13 ps to an AO32 and an OA332 of the worst path; in the ECO and repair sessions,
  which time the union of the modes with ``scan_en`` and the BIST select free, it found none.
  Sign-off's timer has no such term. With it off, the final report of ``func`` read +22.6 ps like
  the ECO session, and with it on the union session still read +22.6 ps::

    union joint 0: setup at ss 22.6 ps     func joint 0: setup at ss 22.6 ps
    union joint 1: setup at ss 22.6 ps     func joint 1: setup at ss  5.9 ps

  ``tools/layout_settings.tcl`` turns it off for every session of the flow.
* The port budgets count from the register nearest the mean clock arrival when the constraints
  are read. The flow read them before the SPEF, sign-off after, so the flow's reference register
  was not sign-off's, and the flow read the 40 worst port paths 9.4 ps better than sign-off
  (median). A session on extracted wires now reads the SPEF before the constraints and again
  after them (``flow/setup.tcl``), and the ECO stage extracts in a session of its own before the
  session that finds the swaps.

With both, the ECO session and the final report read the same on the release database::

  eco: before, setup at ss 14.0 ps, hold at ff 8.1 ps
  func setup at ss: worst 14.0 ps, total 0.0 ps
  func hold at ff: worst 8.1 ps, total 0.0 ps

and the flow's worst path is sign-off's, ``md_threshold[1]`` into its pin flop.

``make correlation`` times sign-off's 200 worst setup ends at SS and 200 worst hold ends at FF of
``func`` again in the flow's session on the final database and SPEF (``flow/endpoint_slacks.tcl``)
and compares them by class (``scripts/correlate.py``). On the release database, with the flow's
sessions as they are now, against signoff-c4-9 (difference = flow - sign-off, ps)::

  check        class                   ends   median      p10      p90      min      max
  setup at SS  register to register     160     -4.9     -7.3     -3.3     -9.7     -2.3
  setup at SS  ports                     40      0.7     -0.0      1.1     -5.1      2.2
  hold at FF   macro write                1      2.3      2.3      2.3      2.3      2.3
  hold at FF   register to register     195      0.2     -0.0      0.7     -0.4      1.9
  hold at FF   ports                      4      2.1     -0.5      2.9     -0.5      2.9

Before the two changes the port paths read 9.4 ps (median) better in the flow than at sign-off
and the register paths 5.5 ps worse, with one 42.8 ps worse (the joint inputs). No macro read or
macro write path is among the 200 worst setup ends, and one macro write among the hold ends.

The flow reads register paths 3 to 10 ps worse than sign-off, which is on the safe side, and ports
within 1.1 ps (p90) better. Hold reads within 0.7 ps (p90) on register paths and up to 2.9 ps
better on the four port ends. On the same database the worst hold slack fell by 2.3 ps from the
global routes, where the flow repairs hold last, to extraction. So the hold repair margin is set
to 6 ps (2.3 + 2.9, rounded up), down from 10 ps. The setup margins stay as they were (10 ps
behind the tree and after global routing, 8 ps at the ECO), since extraction took 6 to 9 ps off
the global routes' slack on port paths, which this correlation does not cover.

Not covered: the macro read and write paths among the ends (none or one), ``mbist`` and
``shift`` (``func`` only), and the typical corner. The correlation reads sign-off's timing
files of its last run, so it follows ``make signoff``.
