closure-7: release 1.3 rebuilt from a clean checkout and signed off
===================================================================

Release 1.3 (``fwd_engine_dense``) was rebuilt from a clean clone of the
repository to the sha256 that ``release-5`` lists, and ``make
signoff-dense`` ended in SIGNOFF PASS with all eight own checks passing
(``signoff-dense-3``). This finishes the rebuild of releases 1.0 to 1.3
that ``closure-6`` left open after 1.3's clock tree.

The build ran in the clean clones of ``closure-6``:

- The clone of 3980fc9 had run 1.3's stages from synthesis to the clock
  tree (01:21 to 01:58 on the day before).
- The clone of 2bfe218 held copies of those build folders. Its stopped
  route's log was set aside, and ``make dense-route``, ``make
  dense-views`` and ``make signoff-dense`` ran in it one after the
  other, from 10:36 to 13:44. The clone's files matched its commit
  (``git status`` listed no change).
- Synthesis, floorplan, power grid, placement and clock tree reported
  ``unchanged``, since their checksums over their inputs' content and
  settings matched. ``closure-6`` gives why no input of 1.3's stages
  differs between the two commits. Every later stage ran.

No other route or sign-off ran beside these stages. The check of commit
f1a8ff3's CI change (``ci-9``, first run) ran beside the route's first 27
minutes at ``nice 19``.

Stage times
-----------

Each stage's end is the time of its checksum file:

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - minutes
   * - route
     - 10:36 to 12:20
     - 104
   * - ECO stage
     - to 12:28
     - 8
   * - recovery
     - to 12:52
     - 24
   * - finish
     - to 12:59
     - 7
   * - views
     - to 13:06
     - 7
   * - sign-off run and own checks
     - 13:06 to 13:44
     - 39

The route had 14 threads. Its detailed route took seven passes. Their
violation counts were 17,724, 3,025, 2,155, 47, 5, 5 and 0, with 490,531
um of wire after the first pass. Its global route ended at setup +21.7 ps
and hold +12.1 ps, with 0 slew and 0 capacitance misses. The ECO stage made
7 swaps, taking the setup at SS from +7.0 ps to +40.5 ps with the hold at
+7.1 ps, as in release 1.3's build.

Views against the released sha256
---------------------------------

sha256 of the final database and of each view in ``build/dense/views``,
first 16 digits, against the values that ``release-5`` lists:

.. code-block:: text

   dense 6_final.odb 30e631d516c47856 equal
   dense fwd_engine.gds 32c48416baa07482 equal
   dense fwd_engine.lef 1ed94721552c09fd equal
   dense fwd_engine.v 1b19ee6cc83690ae equal
   dense fwd_engine.spef 233e1a10ac423c75 equal
   dense fwd_engine_slow.lib f11af0f847af4018 equal
   dense fwd_engine_slow_early.lib cc16ba8dc26c24cf equal
   dense fwd_engine_fast.lib a5494af737a10a84 equal
   dense fwd_engine_fast_early.lib 50f927776f44ac1b equal
   dense fwd_engine_func.sdc 07f4bbd6cca03af4 equal
   dense fwd_engine_shift.sdc 7f728c2dab2c3af8 equal

All 11 are equal. With ``closure-6``'s 32, every database and view that
``release-3``, ``release-4`` and ``release-5`` list for releases 1.0 to
1.3 has now been rebuilt byte for byte from a clean checkout.

signoff-dense-3: release 1.3
----------------------------

``make signoff-dense`` at 2bfe218, from 13:06 to 13:44 (39 min). The
sign-off run took 1,433 s with nothing else running beside it. The lock
folder lay beside the clone, so the lock check compared the locked files.

.. code-block:: text

   signoff 1.6d: fwd_engine_dense (block, asap7)
   PASS  lock         3 of 3 items passed, 1 s
   PASS  placement    4 of 4 items passed, 74 s
   PASS  slack        36 of 36 items passed, 347 s
   PASS  equiv        6 of 6 items passed, 408 s
   PASS  frozen       2 of 2 items passed, 449 s
   PASS  lvs          7 of 7 items passed, 731 s
   PASS  rtl          6 of 6 items passed, 739 s
   PASS  gatesim      24 of 24 items passed, 790 s
   PASS  routing      6 of 6 items passed, 987 s
   PASS  drc          3 of 3 items passed, 1158 s
           note: the deck ran on 60 of the die's 300 windows; --seed draws others
   PASS  power        4 of 4 items passed, 1230 s
   PASS  ir           2 of 2 items passed, 1433 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... synth_cells=76851 die_area_um2=28345 core_area_um2=27612 cell_area_um2=9864.3 wire_length_um=4.8779e+05 power_mw=73.943 period_ns=1.25 setup_slack_ns=0.019019 hold_slack_ns=0.007079 ...
   SIGNOFF PASS fwd_engine_dense: 30 passed; not applicable: antenna, rebuilt, levels, faults

The other 16 checks passed too (size, grid, structure, bench, design,
macros, crossings, coverage, parasitics, electrical, corners, mutants,
exceptions, clocks, constrained, sdc). The record check found every figure
equal to release 1.3's row of ``runs/signoff.csv``. The own checks:

.. code-block:: text

   == floorplan: floorplan check passed: 846 items, 0 skipped
   == layout: floorplan check passed: 846 items, 0 skipped
   == hold-cells: hold-fix cells: 708, within the target of 3000
   == scan: scan_shift: PASS on build/dense/6_final.v in 75 s
   == views: views check passed
   == reset-synth: reset_xcheck: PASS on build/dense/1_synth.v in 36 s
   == reset-final: reset_xcheck: PASS on build/dense/6_final.v in 45 s
   signoff: 8 passed, 0 failed

The figures are those of ``signoff-dense-2``: setup +19.0 ps at SS, hold
+7.1 ps at FF, 73.943 mW, 9,864.3 um2 of cells and 487,790 um of wire.
1.3 still starts at 69.5% utilization (``signoff/pending``), which this
run does not change.
