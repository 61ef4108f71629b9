closure-4: three builds from one clean checkout
===============================================

One clean clone of the repository, with an empty build folder, built release
1.0, the ECO database of release 1.1 and release 1.2 (``fwd_engine_lp``), and
signed all three off. The clone was made at 4a5ebd3, which gives the stage
scripts their settings file by build and their hook points, and ran ``make
views``. It was fast-forwarded as the work landed: to fe897ed, 3813396 and
62af7ef for release 1.2's tree and route stages, and to f8245cb for the ECO
database of 1.1, release 1.2's later stages and the three sign-offs. No input
of a 1.0 stage changed after 4a5ebd3, and no input of the ECO stage after
f8245cb, so each stage of 1.0 and 1.1 ran once.

Releases 1.0 and 1.1 are rebuilt
--------------------------------

Every stage ran from scratch with the stage scripts of this release, which
read their settings through ``FLOW_SETTINGS`` and run the scripts that a
settings file adds at named points (none for 1.0). Every database, netlist and
view equals those that ``release-3`` lists, byte for byte (sha256, first 16
digits):

.. list-table::
   :header-rows: 1

   * - file
     - 1.0
     - 1.1
   * - ``6_final.odb``
     - d6c07209afd43e8e
     - 90dd25541ca1588d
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

The 1.0 synthesis netlist and placed DEF equal those of ``closure-2``
(``cmp``). The ECO stage of 1.1 ran with the windowed router's new exit path
and the ECO placement's row-end fix, and its ``5_eco.odb`` is the same as
before.

Stage times of 1.0 on a machine shared with release 1.2's build, the helpers'
trial runs and a CI run (load 11 to 22): synthesis 5 min, floorplan and power
grid 2 min, placement 23 min, clock trees 12 min, routing 79 min, ECO stage
3 min, finish 3 min, views 6 min. The ECO database of 1.1 took 12 min and its
views 7 min.

Sign-off of 1.0 (``signoff-8``) and 1.1 (``signoff-eco1-2``)
------------------------------------------------------------

``make signoff`` at 62af7ef, and ``make signoff-eco1`` at f8245cb:

.. code-block:: text

   signoff 1.6d: fwd_engine (block, asap7); logs in build/signoff/fwd_engine
   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 490 s
   PASS  rtl          6 of 6 items passed, 1567 s
   PASS  ir           2 of 2 items passed, 1690 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... synth_cells=76835 cell_area_um2=10512 wire_length_um=4.9262e+05 power_mw=76.046 setup_slack_ns=0.029618 hold_slack_ns=0.003783 ...
   SIGNOFF PASS fwd_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: 7 passed, 0 failed

.. code-block:: text

   signoff 1.6d: fwd_engine_eco1 (block, asap7); logs in build/signoff/fwd_engine_eco1
   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       6 of 6 items passed, 395 s
   PASS  rtl          7 of 7 items passed, 1170 s
           note: not a full proof: 1 of 22681 compare points rest on 20000 random cycles (hold)
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... synth_cells=76862 cell_area_um2=10513 wire_length_um=4.9291e+05 power_mw=76.047 setup_slack_ns=0.029618 hold_slack_ns=0.003783 ...
   SIGNOFF PASS fwd_engine_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff: 6 passed, 0 failed

Both record checks compare the figures with ``runs/signoff.csv`` and find
them unchanged.

Release 1.2
-----------

Release 1.2's stages ran in the same clone, from synthesis at fe897ed to the
recovery stage at 1d5465d. Its route stage was started three times and its
recovery stage five times (at f8245cb, d10859e, daca0c2, eb9a5cc, where an
empty net list stopped it before routing, and 1d5465d), as ``recovery-1``
records; each later start was at a
commit that changed that stage's inputs, so make reran it and what follows.
One recovery run (swaps at 60 ps of slack, with resizing) ran in a second
worktree of the clone at the same settings, whose build folder held copies of
the clone's stages up to the ECO stage; its stage was copied back and make
reported it unchanged. That build was not released (its DRC failed), and the
released recovery run is the clone's own.

``SIGNOFF_FLAGS=--record make signoff-lp`` at 1d5465d (``signoff-lp-1``):

.. code-block:: text

   signoff 1.6d: fwd_engine_lp (block, asap7); logs in build/signoff/fwd_engine_lp
   PASS  lock         3 of 3 items passed
   PASS  frozen       4 of 4 items passed, 477 s
   PASS  rtl          6 of 6 items passed, 792 s
   PASS  power        4 of 4 items passed, 1060 s
   PASS  drc          3 of 3 items passed, 1215 s
   PASS  ir           2 of 2 items passed, 1352 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=76851 cell_area_um2=9868 wire_length_um=4.791e+05 power_mw=73.76 setup_slack_ns=0.016643 hold_slack_ns=0.002138 ...
   SIGNOFF PASS fwd_engine_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The RTL check has no note: every register is proved, with no ``[[retimed]]``
entry. The frozen check holds ports, pins, pin order and outline to the 1.0
floorplan database.

The own checks of ``make signoff-lp``:

.. code-block:: text

   floorplan check passed: 843 items, 0 skipped      (placed database)
   floorplan check FAILED: 4 failed, 837 passed       (final database)
   fail: chain 0: 0 successors after 44 flops
   scan_shift: PASS on build/lp/6_final.v in 81 s
   views check passed
   reset_xcheck: PASS on build/lp/1_synth.v in 36 s
   reset_xcheck: PASS on build/lp/6_final.v in 53 s
   signoff: 6 passed, 1 failed

The floorplan check walked chain 0 to its 44th flip-flop and stopped at the
lockup latch: it knew the latch by its master (DLLx1), and the tree stage's
repair had sized ``scan_lockup_0`` up to DLLx2. The check now finds the latch
by its name and a ``DLL`` master. Run again by hand with the fixed script, it
passes on the final databases of 1.2, 1.0 and 1.1 (843 items each), and it
fails on a copy of 1.2's final database whose latch input was disconnected
(the same four failures as above). The scan shift check, which follows the
netlist, passed on all eight chains.

The release run (``release-4``) followed at 3bd9486, which adds the recorded
figures: SIGNOFF PASS, 30 passed.
