release-10: release 1.7
=======================

``signoff run signoff/fwd_engine_eco3.toml --release --out
build/signoff-release-eco3`` ran at 1d69337 on the databases that
``signoff-eco3-1`` built. Commit 1d69337 adds to the fix's 83296af the
documents and ``signoff-eco3-1``'s figures in ``runs/signoff.csv``; no stage
input differs. Under ``--release`` nothing may stay open; ``signoff/pending``
holds only release 1.3's row (``dense-starting-utilization``), whose key names
no check of the command.

The run took 18 min 25 s, from 08:50 to 09:08, beside the own checks of
``signoff-eco3-1``.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 296 s
   PASS  frozen       6 of 6 items passed, 323 s
   PASS  goals        13 of 13 items passed, 0 s
   PASS  faults       13 of 13 items passed, 268 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... cell_area_um2=10000 wire_length_um=4.849e+05 power_mw=83.176 period_ns=1.111 setup_slack_ns=0.010768 hold_slack_ns=0.004064 ...
   SIGNOFF PASS fwd_engine_eco3: 31 passed; not applicable: antenna, rebuilt, levels

``report.json`` has ``"release": true`` and verdict PASS, and every figure
equals that of ``signoff-eco3-1``. Each fault was caught by the bench, for
example ``access_no_psel | caught by bench:run/test=resets,seed=1: BENCH FAIL
resets ...: s_apb_pready is 1, expected 0, after 0 wait states of a read of
010``. The checks not applicable, with the command's reasons: antenna (the kit
has no antenna rules), rebuilt (no committed view is listed), levels (no
macro is a hardened block).

Release 1.7's views and final database, by their sha256 (first 16 digits):
``fwd_engine.gds`` 942aee9eaacf028c, ``fwd_engine.lef`` 1818e1ddde4a8db9,
``fwd_engine.v`` 1ad8895c7f9aaf0d, ``fwd_engine.spef`` 1d17c75e18f20714,
``fwd_engine_slow.lib`` 9817294bb8dbcff4, ``fwd_engine_slow_early.lib``
dad35ea80d8f5aeb, ``fwd_engine_fast.lib`` 080f7fdcd4c9d5bf,
``fwd_engine_fast_early.lib`` f35692cff617a25d, ``fwd_engine_func.sdc``
72ceb8e824c8a62b, ``fwd_engine_shift.sdc`` 1a275d629cdf25d6,
``fwd_engine_spares.txt`` 0b220d455886f88e, ``fwd_engine_masks.txt``
b5b675965f50cc0b, ``6_final.odb`` 68579d1fc6c32e68. The LEF and both SDCs are
byte-equal to release 1.6's.
