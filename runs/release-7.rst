release-7: release 1.5
======================

``signoff run signoff/fwd_engine_spare.toml --release --out build/release-7``
ran in the clean clone of ``signoff-spare-1``, moved to ba1b179, on the
databases that ``signoff-spare-1`` built from an empty build folder. Commit
ba1b179 adds to 492e7fa release 1.5's figures in ``runs/signoff.csv``
(recorded by ``signoff-spare-1``), the spare check's use of the placement
stage's ``clock_source``, a Makefile rule for CI, records and documents; no
stage input differs. Before the run, ``make spare-views`` reported every
stage from synthesis to the views ``unchanged``. Under ``--release`` nothing
may stay open; ``signoff/pending`` holds only release 1.3's row
(``dense-starting-utilization``), whose key names no check of the command.

The run took 16 min 43 s, from 18:18 to 18:35, beside CI on a clean clone.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       4 of 4 items passed
   PASS  equiv        6 of 6 items passed, 318 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... cell_area_um2=10000 wire_length_um=4.845e+05 power_mw=83.175 period_ns=1.111 setup_slack_ns=0.010766 hold_slack_ns=0.003917 ...
   SIGNOFF PASS fwd_engine_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults

``report.json`` has ``"release": true`` and verdict PASS, and every figure
equals that of ``signoff-spare-1``. The record check compared 19 figures
with release 1.5's rows of ``runs/signoff.csv``. The checks not applicable,
with the command's reasons: antenna (the kit has no antenna rules), rebuilt
(no committed view is listed), levels (no macro is a hardened block), faults
(no fault is listed).

Views
-----

``make spare-views`` wrote the views of release 1.5 into
``build/spare/views``, and the spare check of ``make signoff-spare`` the spare
list ``fwd_engine_spares.txt`` beside them. The views are not committed; the
spare list is, as ``runs/release-7-spares.txt``. sha256, first 16 digits:

.. list-table::
   :header-rows: 1

   * - view
     - release 1.5
     - against release 1.4
   * - ``fwd_engine.gds``
     - 596efb255294053e
     - new
   * - ``fwd_engine.lef``
     - 1818e1ddde4a8db9
     - equal, and equal to release 1.0's
   * - ``fwd_engine.v``
     - b0b6a5fd5c488f5d
     - new
   * - ``fwd_engine.spef``
     - 37650b2bddca68d7
     - new
   * - ``fwd_engine_slow.lib``
     - bf4dd381e209504e
     - new
   * - ``fwd_engine_slow_early.lib``
     - 1475703752c26694
     - new
   * - ``fwd_engine_fast.lib``
     - 6453faa6692c88e7
     - new
   * - ``fwd_engine_fast_early.lib``
     - 4cec43ce77744417
     - new
   * - ``fwd_engine_func.sdc``
     - 72ceb8e824c8a62b
     - equal
   * - ``fwd_engine_shift.sdc``
     - 1a275d629cdf25d6
     - equal
   * - ``fwd_engine_spares.txt``
     - 92572cd16babceb0
     - new

The final database ``build/spare/6_final.odb`` is 93818f708e902d75. The
views check of ``signoff-spare-1`` held the Liberty views to the block's own
timing: every group within 0.0 ps at one decimal, tolerance 3.0 ps.

The picture ``runs/layout-1.5-spares.png`` is this GDS drawn faint by
``flow/scripts/eco_picture.py`` with a red ring round each spare cell
(``-rd prefix=spare_``), reduced to 800 pixels with ImageMagick
(``convert -resize 800x -colors 64``); the 38 groups show as red blocks.
