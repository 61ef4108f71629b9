release-9: release 1.6
======================

``signoff run signoff/fwd_engine_eco2.toml --release --out build/release-9``
ran in the clean clone of ``signoff-eco2-1``, moved to f424789, on the
databases that ``signoff-eco2-1`` built from an empty build folder. Commit
f424789 adds to ``release-8``'s 7e52041 the 12 hand-made mutants of revision
1.2's new logic as the configuration's faults (``tests/eco2/faults``), and
the records of ``release-8``; no stage input differs, and before the run
``make eco2-views`` reported revision 1.2's synthesis, the fix and the views
``unchanged``. Under ``--release`` nothing may stay open; ``signoff/pending``
holds only release 1.3's row (``dense-starting-utilization``), whose key names
no check of the command.

The run took 18 min 25 s, from 22:48 to 23:07.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 323 s
   PASS  frozen       6 of 6 items passed, 350 s
   PASS  goals        13 of 13 items passed, 0 s
   PASS  faults       12 of 12 items passed, 198 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... cell_area_um2=10000 wire_length_um=4.848e+05 power_mw=83.176 period_ns=1.111 setup_slack_ns=0.010768 hold_slack_ns=0.004064 ...
   SIGNOFF PASS fwd_engine_eco2: 31 passed; not applicable: antenna, rebuilt, levels

``report.json`` has ``"release": true`` and verdict PASS, and every figure
equals that of ``signoff-eco2-1``. Each fault was caught by the bench, for
example ``error_ignored | caught by bench:run/test=edges,seed=9: ... incomplete
loads: STATUS reads 00010012 ..., PROFILE_VALID must be 0``. The checks not
applicable, with the command's reasons: antenna (the kit has no antenna
rules), rebuilt (no committed view is listed), levels (no macro is a hardened
block).

The views and the final database are those that ``release-8`` lists, by the
same sha256 (``fwd_engine.gds`` 7589fcfbf8707ad8, ``fwd_engine.lef``
1818e1ddde4a8db9, ``fwd_engine.v`` 20d8855fd2410532, ``fwd_engine.spef``
40d7006ed2e9447c, ``fwd_engine_slow.lib`` 4968a33cf2d134db,
``fwd_engine_slow_early.lib`` 3c52b9b1eb9a9dd0, ``fwd_engine_fast.lib``
4833ee237392fb3e, ``fwd_engine_fast_early.lib`` 93ccf3109e5cd643,
``fwd_engine_func.sdc`` 72ceb8e824c8a62b, ``fwd_engine_shift.sdc``
1a275d629cdf25d6, ``fwd_engine_spares.txt`` 59dcbf47d326f204,
``fwd_engine_masks.txt`` 08f289f1c30cd990, ``6_final.odb``
be419e6cb55cd6c0). The LEF and both SDCs are byte-equal to release 1.5's.
