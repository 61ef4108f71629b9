route-1: balanced scan, clock tree, and a detailed route that converged too slowly
==================================================================================

The flow ran from commit 55c4c6e (balanced scan chains with a lockup latch)
with synthesis reused from ``place-3``. Placement, the floorplan check and the
early sign-off passed. The chains hold 887 or 888 flip-flops, and chain 0
passes from its 45 ``pclk`` flip-flops to ``core_clk`` through
``scan_lockup_0``.

.. code-block:: text

   core 227.394 x 162.540 um (aspect 1.399), utilization 0.531, 84160 cells, 78666 placed, slvt 21.1%
   floorplan check passed: 843 items
   worst slack max 88.0
   cells 88336, slvt 16770 (19.0%)
   slow: setup wns 35.2 tns 0.0, hold wns 14.7 tns 0.0 ps
   fast: setup wns 372.1 tns 0.0, hold wns 9.6 tns 0.0 ps
   core_clk slow: mean latency 361.8 ps, registers -30.4 to +39.2 ps from it
   global route: setup wns 9.0 ps (slow), hold wns 10.0 ps

Global routing had no overflow, and repair against the global routes left
+9.0 ps of setup at SS and +10.0 ps of hold. Detailed routing then started on
eight threads and was stopped after its fourth pass, because it was not
converging fast enough to finish in the time left:

.. list-table::
   :header-rows: 1

   * - pass
     - violations
     - of which rectangle-only
     - time (min)
   * - 0
     - 59,268
     - 18,401
     - 36
   * - 1
     - 22,881
     - 15,116
     - 43
   * - 2
     - 21,664
     - 14,653
     - 36
   * - 3
     - 11,522
     - 9,353
     - 36

Most of what was left were rectangle-only markers on M2 to M5, the layers on
which the clock nets carried a rule of double width and double spacing. On
M2 and M3 the wide clock wires meet the flip-flops' clock pins, where the
router cannot keep them rectangular. Run ``cts-1`` had shown the same start
(13,857 violations halfway through pass 0).

Two routes were then started from the same clock tree database in separate
build folders, each with one change to the clock rule, and compared after
pass 0:

.. list-table::
   :header-rows: 1

   * - clock rule
     - violations after pass 0
     - rectangle-only
   * - double width and spacing, M2 to M7 (this run)
     - 59,268
     - 18,401
   * - double width and spacing, M4 to M7
     - 32,369
     - 2,421, all on M4 to M6
   * - double spacing only, M4 to M7
     - 28,174
     - 0

With the rule kept off M2 and M3, no rectangle-only marker was left on them,
and those that remained lay only on the layers that still had double width.
With double spacing alone none was left at all. The committed route stage
therefore gives the clock nets double spacing on M4 to M7, their routing
layers, and the default width. The second route reached 5,526 violations
after pass 1, against 22,881 here, before it was stopped to free its threads.
The third continued as run ``route-2`` and reached 3,321 violations after
pass 1, where it was stopped with the session, so it is not finished either. Its repair at global route left
+23.4 ps of setup at SS and -2.3 ps of hold, a miss that the route stage
lets through (its floor is -5 ps) and that must be repaired later.

Not reached in this run: the finished route, fill, GDS, the hand-off views and
the whole sign-off run. The scan shift and reset checks ran on the placed
netlist only.
