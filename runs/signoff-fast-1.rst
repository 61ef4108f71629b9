signoff-fast-1: release 1.4 signed off in a clean checkout
==========================================================

``SIGNOFF_FLAGS=--record make signoff-fast`` in a clean clone of 19d3821
whose build folder held copies of ``build/flow`` and ``build/fast`` of run
``fast-1``. Every stage from synthesis to the views reported ``unchanged``,
because each stage's checksum over its inputs' content and its settings
matched, so the databases are the ones that this commit builds. The lock
folder lay beside the clone, so the lock check compared the limits. The
sign-off wrote release 1.4's first rows of ``runs/signoff.csv``.

.. code-block:: text

   signoff 1.6d: fwd_engine_fast (block, asap7)
   PASS  lock         3 of 3 items passed, 2 s
   PASS  frozen       4 of 4 items passed, 503 s
   PASS  rtl          6 of 6 items passed, 689 s
   PASS  gatesim      24 of 24 items passed, 706 s
   PASS  slack        36 of 36 items passed, 385 s
   PASS  routing      6 of 6 items passed, 1114 s
   PASS  power        4 of 4 items passed, 1268 s
   PASS  drc          3 of 3 items passed, 1270 s
   PASS  ir           2 of 2 items passed, 1598 s
   PASS  goals        8 of 8 items passed, 0 s
   figures: ... die_area_um2=37808 cell_area_um2=9870.3 wire_length_um=4.8362e+05 power_mw=83.059 period_ns=1.111 setup_slack_ns=0.011283 hold_slack_ns=0.005246 ...
   SIGNOFF PASS fwd_engine_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The goals are the locked throughput, power and die area, and the
configuration's hold, clock pin slew at TT, router markers and DRC
markers. Setup is +11.3 ps at SS, +141.6 ps at TT and +203.1 ps at FF in
``func``; hold +15.8 ps at SS, +10.3 ps at TT and +5.2 ps at FF, the same
in ``shift``. Power is 83.06 mW, 2.44 mW under the goal of 85.5 mW: macros
50.06 mW, clock 5.74 mW, leakage 1.03 mW. With the macro power scaled by
9/8, the static drop is 7.10 mV (1.01%) on VDD and 9.92 mV (1.42%) on VSS.
Clock pins reach 32.3 ps at TT, and the port registers lie within 18.2 ps
of the clock mean, against the 55.6 ps bound at 1.111 ns.

The project's own checks (``scripts/signoff.sh``) on the same build:

.. code-block:: text

   == floorplan: floorplan check passed: 844 items, 0 skipped
   == layout: floorplan check passed: 844 items, 0 skipped
   hold-fix cells: 704, within the target of 3000
   scan_shift: PASS on build/fast/6_final.v in 76 s
   == views: model against block, every group at SS and FF within +0.0 ps
   reset_xcheck: PASS on build/fast/1_synth.v in 35 s
   reset_xcheck: PASS on build/fast/6_final.v in 52 s
   signoff: 8 passed, 0 failed

The final database has 76,937 placed cells, 7.1% of them SLVT (26.6% at
placement), and 704 hold-fix cells, 308 of them on scan links alone. The
spread of the late clock arrivals at the flip-flops is 43.2 ps at SS
(``scripts/clock_skew.tcl``), against 55.7 ps in release 1.1.

The release run
(``--release``) and the rebuild of releases 1.0 to 1.3 from the release
commit were not run with this one; they are ``release-6`` and
``closure-6``.
