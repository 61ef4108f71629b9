release-2: release 1.0
======================

``signoff run signoff/fwd_engine.toml --release --out build/release-2`` ran at
20:41 in a clean clone of commit 125b4b1, whose build folder was that of
``closure-2``: the database, GDS and views that ``make signoff`` had built in
a clean checkout of fb3f990 (run ``signoff-6``). 125b4b1 differs from fb3f990
only in ``runs/signoff.csv``, recorded by ``signoff-6``, and in two pictures;
no flow script, constraint, setting or RTL file differs, so no stage of the
build is out of date for it. Under ``--release`` nothing may stay open, and
``signoff/pending`` is empty. The run took 17 min.

.. code-block:: text

   signoff 1.6d: fwd_engine (block, asap7); logs in build/release-2
   PASS  lock         2 of 2 items passed, 0 s
   PASS  clocks       16 of 16 items passed, 620 s
   PASS  ir           2 of 2 items passed, 978 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... setup_slack_ns=0.029618 hold_slack_ns=0.003783 ... power_mw=76.046 wire_length_um=4.9262e+05 ...
   SIGNOFF PASS fwd_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``report.json`` has ``"release": true`` and verdict PASS. Every figure equals
that of ``signoff-6``. The checks not applicable, with the command's reasons:
frozen (the configuration freezes nothing), antenna (the kit has no antenna
rules), rebuilt (no committed view is listed), levels (no macro is a hardened
block), faults (no fault is listed). In ``signoff-6`` the lock check had
nothing to compare in the clone's folder; here it passes.

The hand-off views are those that ``make views`` built in the clean checkout
of fb3f990, in ``build/flow/views``. They are not committed; ``make views``
rebuilds them. Their sha256 (first 16 digits):

.. list-table::
   :header-rows: 1

   * - view
     - sha256
   * - ``fwd_engine.gds``
     - 117b332e98de977c
   * - ``fwd_engine.lef``
     - 1818e1ddde4a8db9
   * - ``fwd_engine.v``
     - 64343fb50d0869bf
   * - ``fwd_engine.spef``
     - f619ae83d24d6c19
   * - ``fwd_engine_slow.lib``, ``fwd_engine_slow_early.lib``
     - 7c4172082854c8ce, 44fa127ad56cb7bd
   * - ``fwd_engine_fast.lib``, ``fwd_engine_fast_early.lib``
     - 7b13b75d5889bf52, fed62e84a055e95e
   * - ``fwd_engine_func.sdc``, ``fwd_engine_shift.sdc``
     - a86d8483377ee7c8, fab13a350a85064c

The GDS that the sign-off judged (``build/flow/6_final.gds``) has the same
sha256 as ``fwd_engine.gds``. The views check of ``signoff-6`` found every
figure of the four models within 0.05 ps of the block's own timing. Paths
through the SRAM macros, the models' arcs that rest on them, and power are
estimates, because the macros have a typical view only.

Release 1.0 is commit 125b4b1. What stays open at it is
listed in the README: the ECO stage's cell path has not changed a database
that went on to sign-off, CI takes about 43 minutes against the aim of 20,
the scan shift check has no delays, and the reset check runs on gates.
