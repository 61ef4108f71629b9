release-4: release 1.2
======================

``signoff run signoff/fwd_engine_lp.toml --release --out build/release-4`` ran
in the clean clone of ``closure-4``, fast-forwarded to commit 3bd9486,
which adds to 1d5465d only release 1.2's figures in ``runs/signoff.csv``
(recorded by ``signoff-lp-1``) and records and documents; no flow script,
constraint, setting or configuration differs, so no stage of the build is out
of date for it. Under ``--release`` nothing may stay open, and
``signoff/pending`` is empty.

.. code-block:: text

   signoff 1.6d: fwd_engine_lp (block, asap7); logs in build/release-4
   PASS  lock         3 of 3 items passed, 1 s
   PASS  slack        36 of 36 items passed, 375 s
   PASS  frozen       4 of 4 items passed, 498 s
   PASS  rtl          6 of 6 items passed, 877 s
   PASS  power        4 of 4 items passed, 1208 s
   PASS  drc          3 of 3 items passed, 1310 s
   PASS  ir           2 of 2 items passed, 1478 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... synth_cells=76851 cell_area_um2=9868 wire_length_um=4.791e+05 power_mw=73.76 setup_slack_ns=0.016643 hold_slack_ns=0.002138 ...
   SIGNOFF PASS fwd_engine_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults

``report.json`` has ``"release": true`` and verdict PASS, and every figure
equals that of ``signoff-lp-1``. The checks not applicable, with the command's
reasons: antenna (the kit has no antenna rules), rebuilt (no committed view is
listed), levels (no macro is a hardened block), faults (no fault is listed).
The run took 25 min, from 12:02 to 12:27, beside the own checks of
``signoff-lp-1``.

Views
-----

The views of release 1.2 were built by ``make lp-views`` in the clone into
``build/lp/views``. They are not committed. The abstract equals release 1.0's
byte for byte. The two constraint files differ from 1.0's only in the
``-reference_pin`` of their port delays, the register clock pin at each
clock's mean arrival in the new tree (``u_row.t_bm[10]/CLK`` and
``u_apb.s_apb_prdata[16]/CLK`` in ``func``, ``u_seq.boundary[0]/CLK`` and
``u_apb.s_apb_prdata[16]/CLK`` in ``shift``); with those names set aside, the
files are equal. sha256, first 16 digits:

.. list-table::
   :header-rows: 1

   * - view
     - release 1.2
   * - ``fwd_engine.gds``
     - e6652a2eab85c298
   * - ``fwd_engine.lef``
     - 1818e1ddde4a8db9 (1.0's)
   * - ``fwd_engine.v``
     - 33223358df90532e
   * - ``fwd_engine.spef``
     - 79b061f01c864246
   * - ``fwd_engine_slow.lib``
     - 9f0e38beb43274af
   * - ``fwd_engine_slow_early.lib``
     - 21bec7a8b2f0f01b
   * - ``fwd_engine_fast.lib``
     - 5ba2973f24c6bd16
   * - ``fwd_engine_fast_early.lib``
     - 5c1a07b61366cca9
   * - ``fwd_engine_func.sdc``
     - 7590ec7c25a7dc36
   * - ``fwd_engine_shift.sdc``
     - 00c97f7fcdf2c6ec

The picture of the 1.2 layout is ``runs/layout-1.2.png``.
