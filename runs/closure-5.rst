closure-5: four builds from one clean checkout
==============================================

One clean clone of the repository, with an empty build folder, built release
1.0, the ECO database of release 1.1, release 1.2 (``fwd_engine_lp``) and
release 1.3 (``fwd_engine_dense``), and signed all four off with ``make
signoff``, ``make signoff-eco1``, ``make signoff-lp`` and ``make
signoff-dense``. The clone was made at 95f5da8 at 18:03 and fast-forwarded
to b64593e (the ECO stage's data-path swaps, run ``dense-3``) at 18:31,
before any build had reached its ECO stage, then to 1e3fcee and 89bbabd,
which change records, documents, ``runs/signoff.csv`` and a script that no
stage reads. Each stage of each build ran from its first start, except 1.0's
route stage (below). The machine has 15 cores and 47 GB; the builds ran side
by side, with at most two routes or sign-off runs at a time after the
failure below, and a 16 GB swap file added as a guard at 20:31.

Release 1.0's first route: killed for memory
--------------------------------------------

``make signoff`` (1.0) started at 18:03, beside ``make dense-views`` (1.3)
and, from 18:09, release 1.2's stages up to its clock tree. 1.2's route
was held back until another route ended. 1.3's route ended at 19:53 and
1.2's route started; at 20:20 ``make signoff-dense`` started beside both.
At 20:24 the kernel's out-of-memory killer stopped 1.0's router in its
third optimization pass at 80%, at 17.0 GB of its own:

.. code-block:: text

   Out of memory: Killed process 32679 (openroad.bin) total-vm:18184916kB, anon-rss:17017624kB

   Completing 80% with 648 violations.
   elapsed time = 00:10:17, memory = 16608.70 (MB).
   Killed
   make: *** [Makefile:52: route] Error 1

Two routes (16 to 17.5 GB each) and a sign-off run (about 19 GB: the
command's own process 8 GB, a routing tile check 5.3 GB and two timers
1.9 GB each) do not fit in 47 GB. The route stage wrote nothing. ``make
signoff-eco1``, queued behind ``make signoff``, started the route again at
20:25; that start was stopped at 20:29, and the route ran from its start
at 20:45, once 1.3's sign-off run had ended. From then on at most two of
those jobs ran at once.

Releases 1.0 and 1.1 are rebuilt
--------------------------------

Every stage of 1.0 ran with the stage scripts of this commit, the ECO
stage's changed swap walk among them: 1.0's ECO stage made no swap (setup
+29.6 ps and hold +4.2 ps before, over its floor of 0). The ECO database of
1.1 (``make eco1-views``) ran from 22:53 to 23:07 on 1.0's final database,
after its synthesis of the patched sources, which equals the release's
(``cmp``). The sha256 of each database and view, first 16 digits, against the values that ``release-3`` (1.0 and 1.1) and
``release-4`` (1.2) list:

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

All 32 equal.

signoff-9 and signoff-eco1-3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` (1.0) at 89bbabd, from 22:56 to 23:33 (the sign-off run and then the own checks):

.. code-block:: text

   signoff 1.6d: fwd_engine (block, asap7)
   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 319 s
   PASS  power        4 of 4 items passed, 953 s
   PASS  rtl          6 of 6 items passed, 1008 s
   PASS  drc          3 of 3 items passed, 1145 s
   PASS  ir           2 of 2 items passed, 1285 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... synth_cells=76835 die_area_um2=37808 cell_area_um2=10512 wire_length_um=4.9262e+05 power_mw=76.046 setup_slack_ns=0.029618 hold_slack_ns=0.003783
   SIGNOFF PASS fwd_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. code-block:: text

   == floorplan: floorplan check passed: 844 items, 0 skipped
   == layout: floorplan check passed: 844 items, 0 skipped
   == scan: scan_shift: PASS on build/flow/6_final.v in 57 s
   == views: views check passed
   == reset-synth: reset_xcheck: PASS on build/flow/1_synth.v in 23 s
   == reset-final: reset_xcheck: PASS on build/flow/6_final.v in 32 s
   signoff: 7 passed, 0 failed

``make signoff-eco1`` (1.1) at 89bbabd, from 23:10 to 23:43:

.. code-block:: text

   signoff 1.6d: fwd_engine_eco1 (block, asap7)
   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       6 of 6 items passed, 524 s
   PASS  slack        36 of 36 items passed, 545 s
   PASS  rtl          7 of 7 items passed, 1386 s
           note: not a full proof: 1 of 22681 compare points rest on 20000 random cycles (hold)
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... synth_cells=76862 die_area_um2=37808 cell_area_um2=10513 wire_length_um=4.9291e+05 power_mw=76.047 setup_slack_ns=0.029618 hold_slack_ns=0.003783
   SIGNOFF PASS fwd_engine_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

   == layout: floorplan check passed: 844 items, 0 skipped
   == scan: scan_shift: PASS on build/eco1/6_final.v in 54 s
   == views: views check passed
   == reset-synth: reset_xcheck: PASS on build/eco1/1_synth.v in 25 s
   == reset-final: reset_xcheck: PASS on build/eco1/6_final.v in 34 s
   signoff: 6 passed, 0 failed

The ECO database has no placed database of its own, so its floorplan check
runs on the final database alone. Both record checks find the figures equal
to the rows of ``runs/signoff.csv``. 1.1's RTL match still rests on random
cycles for one register, as in its release.

Release 1.2 is rebuilt
----------------------

Every database of 1.2 from synthesis to the final GDS (``1_synth.v``,
``2_1_floorplan.odb``, ``3_place.odb``, ``4_cts.odb``, ``5_route.odb``,
``5_eco.odb``, ``5_recover.odb``, ``6_final.odb``, ``6_final.gds``) is
byte-equal (``cmp``) to that of the release build of ``closure-4``, and
every view equals the sha256 that ``release-4`` lists:

.. code-block:: text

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

Its ECO stage made no swap (setup +28.0 ps and hold +2.1 ps before, over
its floor of 0), as before the ECO stage's change.

signoff-lp-2
~~~~~~~~~~~~

``make signoff-lp`` at 89bbabd, from 22:04 to 22:51 (44 min 38 s), beside
the end of 1.0's route:

.. code-block:: text

   signoff 1.6d: fwd_engine_lp (block, asap7)
   PASS  lock         3 of 3 items passed, 1 s
   PASS  frozen       4 of 4 items passed, 480 s
   PASS  slack        36 of 36 items passed, 595 s
   PASS  rtl          6 of 6 items passed, 1217 s
   PASS  power        4 of 4 items passed, 1420 s
   PASS  drc          3 of 3 items passed, 1883 s
   PASS  ir           2 of 2 items passed, 1904 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... synth_cells=76851 die_area_um2=37808 cell_area_um2=9868 wire_length_um=4.791e+05 power_mw=73.76 setup_slack_ns=0.016643 hold_slack_ns=0.002138 ...
   SIGNOFF PASS fwd_engine_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults

   == floorplan: floorplan check passed: 844 items, 0 skipped
   == layout: floorplan check passed: 844 items, 0 skipped
   == scan: scan_shift: PASS on build/lp/6_final.v in 67 s
   == views: views check passed
   == reset-synth: reset_xcheck: PASS on build/lp/1_synth.v in 25 s
   == reset-final: reset_xcheck: PASS on build/lp/6_final.v in 37 s
   signoff: 7 passed, 0 failed

The record check finds every figure equal to release 1.2's row of
``runs/signoff.csv``. Release 1.2's recorded run (``closure-4``) needed a fix
to the floorplan check after it; this one passed every own check as it
ran.

Release 1.3
-----------

The dense build ran once from synthesis to its views. Its databases from
synthesis to routing are byte-equal to those of run ``dense-2``, and its
ECO, recovery and final databases, GDS and views to those of run
``dense-3``. Its recorded sign-off (``signoff-dense-2``) and release run
(``release-5``) are in ``release-5``.

Stage times
-----------

Minutes, on the shared machine with the four builds side by side (load up
to 34); each stage's end is the time of its log:

.. list-table::
   :header-rows: 1

   * - stage
     - 1.0
     - 1.2
     - 1.3
   * - synthesis
     - 6
     - 5
     - 6
   * - floorplan and power grid
     - 2
     - 2
     - 2
   * - placement
     - 26
     - 8
     - 8
   * - clock trees
     - 13
     - 6
     - 5
   * - route
     - 120 (second start, 20:45 to 22:45)
     - 89 (held until 20:03)
     - 90
   * - ECO stage
     - 4
     - 4
     - 4
   * - recovery
     - -
     - 16
     - 14
   * - finish and views
     - 7
     - 7
     - 6

Clock skew
----------

``scripts/clock_skew.tcl`` gives, for each clock, the spread of the late
rising clock arrivals at SS (with the late derate) over the clock pins of
the edge-triggered flip-flops of a final database, macros and the lockup
latch left out. On the final databases of release 1.0 (equal to the
release's), 1.2 (equal to the release's) and 1.3 (this build):

.. code-block:: text

   1.0  skew core_clk: 55.7 ps over 6992 flip-flops (u_lane0.insert1[13]/CLK at 324.9 ps, u_score.ev_batch$_SDFF_PP0_/CLK at 380.6 ps)
        skew pclk: 2.1 ps over 49 flip-flops
   1.2  skew core_clk: 76.5 ps over 6981 flip-flops (u_lane2.g_carry.cq3[9]/CLK at 328.2 ps, u_unpack.image[110]/CLK at 404.6 ps)
        skew pclk: 1.8 ps over 48 flip-flops
   1.3  skew core_clk: 58.1 ps over 6981 flip-flops (u_score.ev_batch$_SDFF_PP0_/CLK at 326.9 ps, u_lane1.emission_b[95]/CLK at 385.1 ps)
        skew pclk: 2.3 ps over 48 flip-flops

The same script on run ``dense-2``'s final database, whose ECO stage had
swapped six clock-network cells, gives 55.0 ps for ``core_clk``. Earlier
records give 54.9 ps (1.0), 74.8 ps (1.2) and 49.3 ps (``dense-2``) as
clock skew; how those were measured was not recorded, and they are not
compared with these.
