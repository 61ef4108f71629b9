release-3: release 1.1
======================

``signoff run signoff/fwd_engine_eco1.toml --release --out build/release-3``
ran in the clean clone of ``closure-3``, fast-forwarded to commit cfa19be,
which adds to a59038e only the ECO's figures in ``runs/signoff.csv``
(recorded by ``signoff-eco1-1``) and records and documents; no flow script,
constraint, setting, patch or configuration differs, so no stage of either
database is out of date for it. Under ``--release`` nothing may stay open, and
``signoff/pending`` is empty.

.. code-block:: text

   signoff 1.6d: fwd_engine_eco1 (block, asap7); logs in build/release-3
   PASS  lock         3 of 3 items passed, 1 s
   PASS  slack        36 of 36 items passed, 288 s
   PASS  equiv        6 of 6 items passed, 343 s
   PASS  frozen       6 of 6 items passed, 386 s
   PASS  clocks       16 of 16 items passed, 552 s
   PASS  drc          3 of 3 items passed, 896 s
   PASS  rtl          7 of 7 items passed, 1102 s
           note: not a full proof: 1 of 22681 compare points rest on 20000 random cycles (hold)
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... synth_cells=76862 cell_area_um2=10513 wire_length_um=4.9291e+05 power_mw=76.047 setup_slack_ns=0.029618 hold_slack_ns=0.003783 ...
   SIGNOFF PASS fwd_engine_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

``report.json`` has ``"release": true`` and verdict PASS, and every figure
equals that of ``signoff-eco1-1``. The checks not applicable, with the
command's reasons: antenna (the kit has no antenna rules), rebuilt (no
committed view is listed), levels (no macro is a hardened block), faults (no
fault is listed). The run took 22 min, from 04:34 to 04:57, beside the ECO's
own checks and a CI run. At cfa19be ``make views`` and ``make eco1-views``
report every stage of both databases unchanged.

Views
-----

The views of both releases were built by ``make views`` and ``make
eco1-views`` in the clone. They are not committed. The GDS and SPEF carry no
build time, so a rebuild gives the bytes below; two rebuilds of the 1.0
finish and views stages gave the same sha256 for every view. The checksums
that ``release-2`` lists for the 1.0 GDS and SPEF are those of the dated
files of ``closure-2``, whose content the undated ones keep: the GDS XORs
clean against them and the SPEF differs in its ``*DATE`` line alone.

sha256, first 16 digits:

.. list-table::
   :header-rows: 1

   * - view
     - 1.0 (``build/flow/views``)
     - 1.1 (``build/eco1/views``)
   * - ``fwd_engine.gds``
     - bac1fa0511d0bdd6
     - 29cad5998299ab67
   * - ``fwd_engine.lef``
     - 1818e1ddde4a8db9
     - 1818e1ddde4a8db9
   * - ``fwd_engine.v``
     - 64343fb50d0869bf
     - 9f035e0ccdfc8a80
   * - ``fwd_engine.spef``
     - 78c8030c34fdefae
     - fad543a6c974c083
   * - ``fwd_engine_slow.lib``
     - 7c4172082854c8ce
     - 4c6f77b3edf84b36
   * - ``fwd_engine_slow_early.lib``
     - 44fa127ad56cb7bd
     - d001bee742955214
   * - ``fwd_engine_fast.lib``
     - 7b13b75d5889bf52
     - a3d58bbc7ccf5fa2
   * - ``fwd_engine_fast_early.lib``
     - fed62e84a055e95e
     - de7e47997ada3215
   * - ``fwd_engine_func.sdc``
     - a86d8483377ee7c8
     - a86d8483377ee7c8
   * - ``fwd_engine_shift.sdc``
     - fab13a350a85064c
     - fab13a350a85064c

The abstract LEF and the SDC of 1.1 are those of 1.0. The Liberty models
differ because the ECO's tap adds a load to the ``m_axis_tvalid`` flip-flop's
output; the views check holds each model to the block's own timing.
