route-3: clean detailed route, fill, ECO stage and GDS
=======================================================

The flow ran from commit 36380d5 on the clock tree database of ``route-1``
(synthesis, placement and clock tree unchanged since 55c4c6e), with the clock
rule of double spacing on M4 to M7 (74749e3), detailed routing on 14 threads,
fill cells of both threshold voltages, and the ECO stage of 75d7481.

A first attempt on 7e0c85d, with eight threads, routed to 0 markers in 2 h 05 min
and then stopped in fill: ``[ERROR DPL-0050] No fillers found for SLVTN``. The
fill list held LVT cells only, and the filler placer needs a cell of the SLVT
implant next to an SLVT cell. Nothing had been saved after detailed routing, so
the whole stage ran again. Commit 36380d5 adds the SLVT fill cells and writes
``5_2_droute.odb`` straight after detailed routing. The fill list was tried on
the clock tree database first (114,962 filler instances, ``check_placement``
clean).

Global route and repair against it, from ``build/flow/reports/route_summary.txt``
and the route log:

.. code-block:: text

   Total          4484180        870972           19.42%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 639431 um
   [INFO RSZ-0040] Inserted 5 buffers.
   [INFO RSZ-0032] Inserted 526 hold buffers.
   global route: setup wns 23.4 ps (slow), hold wns -2.3 ps

Detailed routing on 14 threads (the route log's ``DRT-0199`` and ``DRT-0267``
lines):

.. list-table::
   :header-rows: 1

   * - pass
     - violations
     - time (min)
   * - 0
     - 28,174
     - 17
   * - 1
     - 3,321
     - 15
   * - 2
     - 2,630
     - 12
   * - 3
     - 31
     - 6
   * - 4
     - 0
     - 1

The marker counts after passes 0 and 1 equal those of ``route-2`` on eight
threads. The whole detailed route took 49 min 42 s with a peak of 17.0 GB, and
ended with:

.. code-block:: text

   detailed route: 0 violations, 0 antenna nets
   [INFO DPL-0001] Placed 114951 filler instances.

The ASAP7 technology LEF carries no antenna rules, so ``check_antennas`` has
nothing to measure; the zero above says only that.

The ECO stage (``build/flow/reports/eco_summary.txt``) timed the routed
database on extracted parasitics and found nothing to swap:

.. code-block:: text

   before: setup wns 45.2 ps, hold wns 3.4 ps, slvt 18.9%
   after 0 swaps: setup wns 45.2 ps, hold wns 3.4 ps, slvt 18.9%

Seen in this run: the ECO stage's SPEF reader warned ``pin scan_lockup_0:32
not found`` on several lines, because the lockup latch and its output net
shared a name until the finish stage renamed the net, so the ECO stage's
figures carry that one net without its extracted parasitics. The ECO stage
also extracted parasitics in the session that wrote its database, which drops
the router's patch metal (found by ``signoff-1``). Commit 9635099 renames the
net before extraction and extracts in a session of its own; ``signoff-2``
reran the ECO stage with it and saw no warning.

The finish stage renamed that net, streamed the GDS with KLayout, extracted
parasitics with OpenRCX and timed the functional mode
(``build/flow/reports/final_summary.txt``):

.. code-block:: text

   Design area 20529 um^2 56% utilization.
   slow: setup wns 45.2 tns 0.0, hold wns 6.0 tns 0.0 ps
   fast: setup wns 309.5 tns 0.0, hold wns 3.4 tns 0.0 ps

These are the flow's own figures at SS and FF in the ``func`` mode only; the
sign-off command's timing over both modes and three corners is in
``signoff-1``.
