release-5: release 1.3
======================

Release 1.3 (``fwd_engine_dense``) was built in the clean clone of run
``closure-5``, which holds all four builds, and signed off there twice: once
by ``make signoff-dense`` with ``--record`` (``signoff-dense-2``), and then by
the release run.

signoff-dense-2: the recorded sign-off
--------------------------------------

``SIGNOFF_FLAGS=--record make signoff-dense`` ran at 1e3fcee, from 20:20 to
20:54, beside the routes of releases 1.0 and 1.2. Every stage of the dense
build had run once in the clone (``closure-5``). The clone's folder had no
copy of the locked files beside it at that time, so the lock check had
nothing to compare; the release run below compares them.

.. code-block:: text

   signoff 1.6d: fwd_engine_dense (block, asap7)
   PASS  frozen       2 of 2 items passed, 439 s
   PASS  slack        36 of 36 items passed, 568 s
   PASS  lvs          7 of 7 items passed, 725 s
   PASS  rtl          6 of 6 items passed, 778 s
   PASS  clocks       16 of 16 items passed, 1195 s
   PASS  power        4 of 4 items passed, 1270 s
   PASS  routing      6 of 6 items passed, 1326 s
   PASS  drc          3 of 3 items passed, 1366 s
           note: the deck ran on 60 of the die's 300 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 1453 s
   PASS  goals        10 of 10 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: ... die_area_um2=28345 core_area_um2=27612 cell_area_um2=9864.3 wire_length_um=4.8779e+05 power_mw=73.943 setup_slack_ns=0.019019 hold_slack_ns=0.007079 ...
   SIGNOFF PASS fwd_engine_dense: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Against ``signoff-dense-1`` (run ``dense-2``'s build), only the figures that
the ECO stage's data-path swaps move have changed (run ``dense-3``): setup
+19.0 ps in place of +21.2 ps, hold +7.1 ps at FF in place of +8.8 ps, and
73.943 mW in place of 73.968 mW. Die, core and cell area, wire length and
the cell count are the same. The recorded figures were committed as
89bbabd.

The project's own checks on the same build (``scripts/signoff.sh``), all
passing:

.. code-block:: text

   == floorplan: floorplan check passed: 846 items, 0 skipped
   == layout: floorplan check passed: 846 items, 0 skipped
   == hold-cells: hold-fix cells: 708, within the target of 3000
   == scan: scan_shift: PASS on build/dense/6_final.v in 51 s
   == views: views check passed
   == reset-synth: reset_xcheck: PASS on build/dense/1_synth.v in 24 s
   == reset-final: reset_xcheck: PASS on build/dense/6_final.v in 32 s
   signoff: 8 passed, 0 failed

The hold-fix cells are 708 HB4xp67, 350 on scan links alone and 358 with a
functional load. The scan check shifted 1,198 cycles through eight chains
of 877 and 878 flip-flops with one lockup latch. The views check found every
Liberty figure within 0.0 ps of the block's own timing.

Release run
-----------

``signoff run signoff/fwd_engine_dense.toml --release --out build/release-5``
ran in the same clone at 89bbabd, which adds to 1e3fcee only the figures
that ``signoff-dense-2`` recorded in ``runs/signoff.csv``, a script that no
stage reads (``scripts/clock_skew.tcl``) and records; no flow script,
constraint, setting or configuration differs, so no stage of the build is
out of date for it. It ran from 21:37 to 22:06 (28 min 47 s), beside the
route of release 1.0 and the recovery, finish and views stages of 1.2.

.. code-block:: text

   signoff 1.6d: fwd_engine_dense (block, asap7); logs in build/release-5
   PASS  lock         3 of 3 items passed, 0 s
   PASS  placement    4 of 4 items passed, 60 s
   PASS  frozen       2 of 2 items passed, 414 s
   PASS  slack        36 of 36 items passed, 552 s
   PASS  lvs          7 of 7 items passed, 684 s
   PASS  rtl          6 of 6 items passed, 1026 s
   PASS  clocks       16 of 16 items passed, 1141 s
   PASS  routing      6 of 6 items passed, 1315 s
   PASS  power        4 of 4 items passed, 1527 s
   PASS  mutants      2 of 2 items passed, 1541 s
   PASS  drc          3 of 3 items passed, 1553 s
           note: the deck ran on 60 of the die's 300 windows; --seed draws others
           note: 97579 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed, 1708 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... die_area_um2=28345 core_area_um2=27612 cell_area_um2=9864.3 wire_length_um=4.8779e+05 power_mw=73.943 setup_slack_ns=0.019019 hold_slack_ns=0.007079 ...
   SIGNOFF PASS fwd_engine_dense: 30 passed; not applicable: antenna, rebuilt, levels, faults

``report.json`` has ``"release": true`` and verdict PASS, and every figure
equals that of ``signoff-dense-2``. The lock check compared the project's
copies of the locked files, ``signoff/fwd_engine_dense.limits.toml`` among
them. The checks not applicable, with the command's reasons: antenna (the
kit has no antenna rules), rebuilt (no committed view is listed), levels (no
macro is a hardened block), faults (no fault is listed). The goals are the
locked die area and throughput, and the configuration's power, cell area,
setup at SS, hold, clock pin slew at TT, router markers and DRC markers.

``signoff/pending`` holds one row of the project's own
(``dense-starting-utilization``: the requirements' 53% starting utilization
against the 69.5% that the locked die area forces). Its key names no check
of the command, and the release run passed with the row in place. The
conflict stays open in the release notes.

Views
-----

``make dense-views`` wrote the views of release 1.3 into
``build/dense/views``. They are not committed. sha256, first 16 digits:

.. list-table::
   :header-rows: 1

   * - view
     - release 1.3
   * - ``fwd_engine.gds``
     - 32c48416baa07482
   * - ``fwd_engine.lef``
     - 1ed94721552c09fd
   * - ``fwd_engine.v``
     - 1b19ee6cc83690ae
   * - ``fwd_engine.spef``
     - 233e1a10ac423c75
   * - ``fwd_engine_slow.lib``
     - f11af0f847af4018
   * - ``fwd_engine_slow_early.lib``
     - cc16ba8dc26c24cf
   * - ``fwd_engine_fast.lib``
     - a5494af737a10a84
   * - ``fwd_engine_fast_early.lib``
     - 50f927776f44ac1b
   * - ``fwd_engine_func.sdc``
     - 07f4bbd6cca03af4
   * - ``fwd_engine_shift.sdc``
     - 7f728c2dab2c3af8

The final database ``build/dense/6_final.odb`` is 30e631d516c47856. The
views, the databases from synthesis to the recovery stage and the GDS are
byte-equal to those of run ``dense-3``, the trial of the same flow in a
scratch clone; the databases from synthesis to routing are byte-equal to
those of run ``dense-2``.

The picture of the 1.3 layout is ``runs/layout-1.3.png`` (the views stage's
drawing of this GDS), and ``runs/layout-1.3-small.png`` is the same reduced
to 800 pixels with ImageMagick (``convert -resize 800x -colors 64``).
