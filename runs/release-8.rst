release-8: release run of 1.6 without the mutant faults
=======================================================

``release-9`` replaces this run as release 1.6's, on the same databases, once
the hand-made mutants of the new logic were added as the sign-off's faults.

``signoff run signoff/fwd_engine_eco2.toml --release --out build/release-8``
ran in the clean clone of ``signoff-eco2-1``, moved to 7e52041, on the
databases that ``signoff-eco2-1`` built from an empty build folder. Commit
7e52041 adds to f1c3919 release 1.6's figures in ``runs/signoff.csv``
(recorded by ``signoff-eco2-1``), the layout picture, the mask list, the list
of spares left and the release notes; no stage input differs, and before the
run ``make eco2-views`` reported revision 1.2's synthesis, the fix and the
views ``unchanged``. Under ``--release`` nothing may stay open;
``signoff/pending`` holds only release 1.3's row
(``dense-starting-utilization``), whose key names no check of the command.

The run took 16 min 1 s, from 22:16 to 22:32, beside CI on a clean clone
(``ci-14``).

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 312 s
   PASS  frozen       6 of 6 items passed, 358 s
   PASS  goals        13 of 13 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... cell_area_um2=10000 wire_length_um=4.848e+05 power_mw=83.176 period_ns=1.111 setup_slack_ns=0.010768 hold_slack_ns=0.004064 ...
   SIGNOFF PASS fwd_engine_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

``report.json`` has ``"release": true`` and verdict PASS, and every figure
equals that of ``signoff-eco2-1``. The checks not applicable, with the
command's reasons: antenna (the kit has no antenna rules), rebuilt (no
committed view is listed), levels (no macro is a hardened block), faults (no
fault is listed).

Views
-----

``make eco2-views`` wrote the views of release 1.6 into ``build/eco2/views``,
and the own checks of ``make signoff-eco2`` the list of spares left
``fwd_engine_spares.txt`` and the mask list ``fwd_engine_masks.txt`` beside
them. The views are not committed; the two lists are, as
``runs/release-8-spares.txt`` and ``runs/release-8-masks.txt``. sha256,
first 16 digits:

.. list-table::
   :header-rows: 1

   * - view
     - release 1.6
     - against release 1.5
   * - ``fwd_engine.gds``
     - 7589fcfbf8707ad8
     - new
   * - ``fwd_engine.lef``
     - 1818e1ddde4a8db9
     - equal, and equal to release 1.0's
   * - ``fwd_engine.v``
     - 20d8855fd2410532
     - new
   * - ``fwd_engine.spef``
     - 40d7006ed2e9447c
     - new
   * - ``fwd_engine_slow.lib``
     - 4968a33cf2d134db
     - new
   * - ``fwd_engine_slow_early.lib``
     - 3c52b9b1eb9a9dd0
     - new
   * - ``fwd_engine_fast.lib``
     - 4833ee237392fb3e
     - new
   * - ``fwd_engine_fast_early.lib``
     - 93ccf3109e5cd643
     - new
   * - ``fwd_engine_func.sdc``
     - 72ceb8e824c8a62b
     - equal
   * - ``fwd_engine_shift.sdc``
     - 1a275d629cdf25d6
     - equal
   * - ``fwd_engine_spares.txt``
     - 59dcbf47d326f204
     - new, 1,055 spares left of 1,068
   * - ``fwd_engine_masks.txt``
     - 08f289f1c30cd990
     - new

The final database ``build/eco2/6_final.odb`` is be419e6cb55cd6c0. The
views check of ``signoff-eco2-1`` held the Liberty views to the block's own
timing: every group within 0.0 ps at one decimal, tolerance 3.0 ps.
