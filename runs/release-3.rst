release-3: release 1.1
======================

``signoff run signoff/fwd_engine_eco1.toml --release --out build/release-3``
ran in the clean clone of ``closure-3``, fast-forwarded to commit RELEASE_COMMIT,
which adds to a59038e only the ECO's figures in ``runs/signoff.csv``
(recorded by ``signoff-eco1-1``) and records and documents; no flow script,
constraint, setting, patch or configuration differs, so no stage of either
database is out of date for it. Under ``--release`` nothing may stay open, and
``signoff/pending`` is empty.

.. code-block:: text

   RELEASE_TEXT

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
