closure-3: both releases from one clean checkout
================================================

One clean clone of the repository, with an empty build folder, built release
1.0 and the ECO database of release 1.1 and signed both off. The clone was
made at a0d11cd and ran ``make route``. It was then fast-forwarded for the
later stages: to fb0e3f9 for the ECO, finish and views stages of 1.0, to
10d316b for the ECO database, and to a59038e for the sign-off runs. No input
of synthesis, floorplan, power grid, placement, clock tree or routing changed
in between, so each stage ran once, and at cfa19be ``make views`` and ``make
eco1-views`` report every stage of both databases unchanged.

Two starts of the sign-off were stopped. At 8e3f2ad the ECO stage was stopped
in its route, because a fix of the repair script was to come; at 10d316b the
1.0 sign-off stopped with ``SIGNOFF ERROR: signoff/signoff.toml``, since the
sign-off script's configuration name shared its variable with the name of
each step (fixed in a59038e).

The 1.0 database is release 1.0's
----------------------------------

Every stage ran from scratch. Synthesis, placement and the final database
equal those of ``closure-2`` (release 1.0) bit for bit, the ECO stage with its
new failure included:

.. list-table::
   :header-rows: 1

   * - file
     - ``closure-2``
     - ``closure-3``
   * - ``1_synth.v``, ``3_place.def``
     - equal (``cmp``)
     - equal
   * - ``5_eco.odb``, ``6_final.odb``
     - d6c07209afd43e8e
     - d6c07209afd43e8e
   * - ``6_final.def``
     - 4b553d137a4769d8
     - 4b553d137a4769d8
   * - ``6_final.v``
     - 64343fb50d0869bf
     - 64343fb50d0869bf
   * - ``6_final.gds``
     - 117b332e98de977c (dated)
     - bac1fa0511d0bdd6 (undated)
   * - ``6_final.spef``
     - f619ae83d24d6c19 (dated)
     - 78c8030c34fdefae (undated)

The GDS and SPEF differ only in their dates, which the finish stage now
leaves out: the GDS XORs clean against 1.0's and differs in its 167 header
records alone, and the SPEF differs in its ``*DATE`` line alone. Two earlier
rebuilds of the finish and views stages gave the same undated bytes.

Stage times on a machine shared with other runs (load 5 to 20): synthesis
6 min, placement 30 min, clock trees 11 min, routing 98 min, ECO stage 4 min,
finish 3 min, views 3 min. The ECO database took 12 min 39 s more.

Sign-off of 1.0 (``signoff-7``)
-------------------------------

.. code-block:: text

   signoff 1.6d: fwd_engine (block, asap7); logs in build/signoff/fwd_engine
   N/A   lock         (no lock lay beside the clone, so nothing was compared)
   PASS  equiv        6 of 6 items passed, 270 s
   PASS  slack        36 of 36 items passed, 297 s
   PASS  clocks       16 of 16 items passed, 622 s
   PASS  rtl          6 of 6 items passed, 983 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... synth_cells=76835 cell_area_um2=10512 wire_length_um=4.9262e+05 power_mw=76.046 setup_slack_ns=0.029618 hold_slack_ns=0.003783 ...
   SIGNOFF PASS fwd_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Sign-off of 1.1 (``signoff-eco1-1``)
------------------------------------

``SIGNOFF_FLAGS=--record make signoff-eco1`` wrote the ECO's figures to
``runs/signoff.csv``.

.. code-block:: text

   signoff 1.6d: fwd_engine_eco1 (block, asap7); logs in build/signoff/fwd_engine_eco1
   PASS  lock         3 of 3 items passed, 1 s
   PASS  slack        36 of 36 items passed, 312 s
   PASS  equiv        6 of 6 items passed, 382 s
   PASS  frozen       6 of 6 items passed, 445 s
   PASS  clocks       16 of 16 items passed, 615 s
   PASS  rtl          7 of 7 items passed, 1259 s
           note: not a full proof: 1 of 22681 compare points rest on 20000 random cycles (hold)
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=76862 cell_area_um2=10513 wire_length_um=4.9291e+05 power_mw=76.047 setup_slack_ns=0.029618 hold_slack_ns=0.003783 ...
   SIGNOFF PASS fwd_engine_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Not checked
-----------

The lock check of ``signoff-7`` had nothing to compare, because the clone's
folder had no lock beside it when that run started; it passes in
``signoff-eco1-1``, in ``release-3`` and in ``signoff lock`` on the
repository.
