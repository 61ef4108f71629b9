closure-6: releases 1.0 to 1.2 rebuilt from a clean checkout, 1.3 not finished
=============================================================================

Releases 1.0, 1.1 and 1.2 were rebuilt from a clean clone of the repository
with an empty build folder, to the sha256 that ``release-3`` and
``release-4`` list, and signed off again with ``make signoff``, ``make
signoff-eco1`` and ``make signoff-lp``. Release 1.3's rebuild reached its
clock tree and was stopped in its route, so ``make signoff-dense`` did not
run; it is open.

The builds ran in two clean clones with the same build inputs:

- A clone of 3980fc9 (the commit that adds the fast build and has the flow
  scripts read the constraints folder from ``FLOW_CONSTRAINTS``) ran every
  stage from synthesis up to 1.0's placement and 1.2's and 1.3's clock
  trees, from 00:36 to 01:58. Its route stages were stopped to leave the
  cores to run ``fast-1``.
- A clone of 2bfe218 got copies of those build folders and ran the rest,
  from 04:55. 3980fc9 and 2bfe218 differ in records, documents,
  ``runs/signoff.csv``, the fast build's settings and a specification
  section; no input of a stage of 1.0 to 1.3 differs. Each copied stage
  reported ``unchanged`` because its checksum over its inputs' content and
  settings matched, and every later stage ran.

The machine has 15 cores and 47 GB. At most two routes or sign-off runs
ran at once: 1.0's clock tree ran beside the release run of 1.4
(``release-6``), then the routes of 1.0 and 1.2 side by side; 1.0's
sign-off ran beside 1.3's route and then beside 1.2's sign-off, and 1.1's
sign-off beside 1.2's.

Stage times
-----------

Each stage's end is the time of its checksum file; minutes, on the shared
machine:

.. list-table::
   :header-rows: 1

   * - stage
     - 1.0
     - 1.2
     - 1.3
   * - synthesis to placement (3980fc9)
     - 00:36 to 01:37
     - 00:36 to 01:12
     - 01:21 to 01:50
   * - clock trees
     - 24 (04:55 to 05:19, 2bfe218)
     - 9 (to 01:21, 3980fc9)
     - 8 (to 01:58, 3980fc9)
   * - route
     - 148 (05:19 to 07:47)
     - 136 (05:23 to 07:39)
     - stopped after 62 min (07:51 to 08:53)
   * - ECO stage
     - 5
     - 5
     - -
   * - recovery
     - -
     - 22
     - -
   * - finish and views
     - 16
     - 28
     - -

The two routes ran side by side with 14 threads each on 15 cores. Each
detailed route took about 36 minutes for each of its first two passes
(27,125 and 3,268 violations for 1.0; 25,874 and 3,147 for 1.2), against
51 minutes for the whole detailed route of ``fast-1`` alone.

Views against the released sha256
---------------------------------

sha256 of each database and view, first 16 digits, against the values that
``release-3`` (1.0 and 1.1) and ``release-4`` (1.2) list:

.. code-block:: text

   flow 6_final.odb d6c07209afd43e8e equal
   flow fwd_engine.gds bac1fa0511d0bdd6 equal
   flow fwd_engine.lef 1818e1ddde4a8db9 equal
   flow fwd_engine.v 64343fb50d0869bf equal
   flow fwd_engine.spef 78c8030c34fdefae equal
   flow fwd_engine_slow.lib 7c4172082854c8ce equal
   flow fwd_engine_slow_early.lib 44fa127ad56cb7bd equal
   flow fwd_engine_fast.lib 7b13b75d5889bf52 equal
   flow fwd_engine_fast_early.lib fed62e84a055e95e equal
   flow fwd_engine_func.sdc a86d8483377ee7c8 equal
   flow fwd_engine_shift.sdc fab13a350a85064c equal
   eco1 6_final.odb 90dd25541ca1588d equal
   eco1 fwd_engine.gds 29cad5998299ab67 equal
   eco1 fwd_engine.lef 1818e1ddde4a8db9 equal
   eco1 fwd_engine.v 9f035e0ccdfc8a80 equal
   eco1 fwd_engine.spef fad543a6c974c083 equal
   eco1 fwd_engine_slow.lib 4c6f77b3edf84b36 equal
   eco1 fwd_engine_slow_early.lib d001bee742955214 equal
   eco1 fwd_engine_fast.lib a3d58bbc7ccf5fa2 equal
   eco1 fwd_engine_fast_early.lib de7e47997ada3215 equal
   eco1 fwd_engine_func.sdc a86d8483377ee7c8 equal
   eco1 fwd_engine_shift.sdc fab13a350a85064c equal
   lp fwd_engine.gds e6652a2eab85c298 equal
   lp fwd_engine.lef 1818e1ddde4a8db9 equal
   lp fwd_engine.v 33223358df90532e equal
   lp fwd_engine.spef 79b061f01c864246 equal
   lp fwd_engine_slow.lib 9f0e38beb43274af equal
   lp fwd_engine_slow_early.lib 21bec7a8b2f0f01b equal
   lp fwd_engine_fast.lib 5ba2973f24c6bd16 equal
   lp fwd_engine_fast_early.lib 5c1a07b61366cca9 equal
   lp fwd_engine_func.sdc 7590ec7c25a7dc36 equal
   lp fwd_engine_shift.sdc 00c97f7fcdf2c6ec equal

All 32 equal. 1.0's ECO stage made no swap (setup +29.6 ps and hold +4.2 ps
before, over its floor of 0), as in ``closure-5``. 1.1's ECO database
(``make eco1-views``, 08:08 to 09:04) ran on 1.0's final database after its
synthesis of the patched sources.

signoff-10: release 1.0
-----------------------

``make signoff`` at 2bfe218, from 08:08 to 09:11 (56 min; the sign-off
run took 2,725 s beside 1.3's route and 1.2's recovery and views, and 1.1's
ECO stages):

.. code-block:: text

   signoff 1.6d: fwd_engine (block, asap7)
   PASS  lock         3 of 3 items passed, 1 s
   PASS  placement    4 of 4 items passed, 85 s
   PASS  equiv        6 of 6 items passed, 398 s
   PASS  slack        36 of 36 items passed, 768 s
   PASS  lvs          7 of 7 items passed, 901 s
   PASS  gatesim      24 of 24 items passed, 1970 s
   PASS  power        4 of 4 items passed, 2290 s
   PASS  mutants      2 of 2 items passed, 2430 s
   PASS  drc          3 of 3 items passed, 2450 s
   PASS  routing      6 of 6 items passed, 2450 s
   PASS  rtl          6 of 6 items passed, 2686 s
   PASS  ir           2 of 2 items passed, 2725 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... synth_cells=76835 die_area_um2=37808 core_area_um2=36961 cell_area_um2=10512 wire_length_um=4.9262e+05 power_mw=76.046 period_ns=1.25 setup_slack_ns=0.029618 hold_slack_ns=0.003783 ...
   SIGNOFF PASS fwd_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The other 15 checks passed too (size, design, structure, bench, grid,
crossings, coverage, macros, electrical, parasitics, corners, exceptions,
constrained, clocks, sdc). The lock folder lay beside the clone, so the
lock check compared the locked files. The own checks:

.. code-block:: text

   == floorplan: floorplan check passed: 844 items, 0 skipped
   == layout: floorplan check passed: 844 items, 0 skipped
   == scan: scan_shift: PASS on build/flow/6_final.v in 70 s
   == views: views check passed
   == reset-synth: reset_xcheck: PASS on build/flow/1_synth.v in 41 s
   == reset-final: reset_xcheck: PASS on build/flow/6_final.v in 55 s
   signoff: 7 passed, 0 failed

The record check found every figure equal to release 1.0's row of
``runs/signoff.csv``.

signoff-eco1-4: release 1.1
---------------------------

``make signoff-eco1`` at 2bfe218, from 09:11 to 09:57 (46 min), beside
1.2's sign-off:

.. code-block:: text

   signoff 1.6d: fwd_engine_eco1 (block, asap7)
   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 455 s
   PASS  frozen       6 of 6 items passed, 683 s
   PASS  gatesim      24 of 24 items passed, 829 s
   PASS  lvs          7 of 7 items passed, 938 s
   PASS  routing      6 of 6 items passed, 1308 s
   PASS  power        4 of 4 items passed, 1454 s
   PASS  drc          3 of 3 items passed, 1485 s
   PASS  ir           2 of 2 items passed, 1795 s
   PASS  rtl          7 of 7 items passed, 1913 s
           note: not a full proof: 1 of 22681 compare points rest on 20000 random cycles (hold)
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... synth_cells=76862 die_area_um2=37808 core_area_um2=36961 cell_area_um2=10513 wire_length_um=4.9291e+05 power_mw=76.047 period_ns=1.25 setup_slack_ns=0.029618 hold_slack_ns=0.003783 ...
   SIGNOFF PASS fwd_engine_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The other 18 checks passed too (placement, size, structure, grid, bench,
design, coverage, crossings, macros, parasitics, electrical, corners,
mutants, equiv, exceptions, clocks, constrained, sdc). The own checks:

.. code-block:: text

   == layout: floorplan check passed: 844 items, 0 skipped
   == scan: scan_shift: PASS on build/eco1/6_final.v in 89 s
   == views: views check passed
   == reset-synth: reset_xcheck: PASS on build/eco1/1_synth.v in 35 s
   == reset-final: reset_xcheck: PASS on build/eco1/6_final.v in 52 s
   signoff: 6 passed, 0 failed

The ECO database has no placed database of its own, so its floorplan check
runs on the final database alone. 1.1's RTL match still rests on random
cycles for one register, as in its release. The record check found every
figure equal to release 1.1's row of ``runs/signoff.csv``.

signoff-lp-3: release 1.2
-------------------------

``make signoff-lp`` at 2bfe218, from 08:53 to 09:37 (44 min), beside 1.0's
and then 1.1's sign-off:

.. code-block:: text

   signoff 1.6d: fwd_engine_lp (block, asap7)
   PASS  lock         3 of 3 items passed, 1 s
   PASS  slack        36 of 36 items passed, 384 s
   PASS  frozen       4 of 4 items passed, 476 s
   PASS  lvs          7 of 7 items passed, 721 s
   PASS  rtl          6 of 6 items passed, 762 s
   PASS  gatesim      24 of 24 items passed, 840 s
   PASS  routing      6 of 6 items passed, 1001 s
   PASS  power        4 of 4 items passed, 1085 s
   PASS  drc          3 of 3 items passed, 1258 s
   PASS  ir           2 of 2 items passed, 1474 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... synth_cells=76851 die_area_um2=37808 core_area_um2=36961 cell_area_um2=9868 wire_length_um=4.791e+05 power_mw=73.76 period_ns=1.25 setup_slack_ns=0.016643 hold_slack_ns=0.002138 ...
   SIGNOFF PASS fwd_engine_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults

The other 18 checks passed too (placement, size, structure, bench, grid,
design, macros, crossings, coverage, parasitics, electrical, corners, equiv,
mutants, exceptions, clocks, constrained, sdc). The own checks:

.. code-block:: text

   == floorplan: floorplan check passed: 844 items, 0 skipped
   == layout: floorplan check passed: 844 items, 0 skipped
   == scan: scan_shift: PASS on build/lp/6_final.v in 85 s
   == views: views check passed
   == reset-synth: reset_xcheck: PASS on build/lp/1_synth.v in 42 s
   == reset-final: reset_xcheck: PASS on build/lp/6_final.v in 47 s
   signoff: 7 passed, 0 failed

The record check found every figure equal to release 1.2's row of
``runs/signoff.csv``.

Release 1.3 is not rebuilt
--------------------------

1.3's stages up to its clock tree ran in the clone of 3980fc9 (01:21 to
01:58). Its route started at 07:51 in the clone of 2bfe218 and was stopped
at 08:53, in its detailed route's second pass (26,316 violations after the
first), when it was clear that its recovery, views and sign-off could not
end within this session: the route had run beside 1.0's sign-off and 1.2's
recovery, and ``make signoff-dense`` takes about 45 minutes more. The
stop left the two sign-offs of 1.1 and 1.2 the cores. Its views were not
compared, and ``make signoff-dense`` did not run. Release 1.3 was last
rebuilt to its released views, and signed off with every own check passing,
in ``closure-5``.
