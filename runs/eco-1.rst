eco-1: incremental routing in the ECO stage
============================================

The ECO stage now repairs the routed database and routes only the nets that
the repair changed. It runs on ``5_route.odb`` of ``route-3`` with the
extracted ``5_route.spef`` of the same database, on the working tree after
45e5c16, with eight threads.

Why the router rerouted every net
---------------------------------

An earlier trial on the ORFS ``gcd`` example concluded that a detailed route
on a routed database reroutes every net. Its logs show why. The routed
database keeps the global router's guides of every net (2,990 guides on 431
nets), and the installed detailed router routes every net that has guides,
whether or not it is already wired. A plain ``detailed_route`` on the routed
database ran track assignment over exactly the wires of the first route:

.. code-block:: text

   5_2_route.log   [INFO DRT-0184] Done with 1464 vertical wires in 1 frboxes and 917 horizontal wires in 1 frboxes.
   redo.log        [INFO DRT-0184] Done with 1464 vertical wires in 1 frboxes and 917 horizontal wires in 1 frboxes.

``global_route -end_incremental`` writes guides only for the nets that it
routes again and leaves the others' guides in place (433 nets still had guides
after it, and a second call with nothing changed wrote none), so the trial's
ECO session routed every net as well. The trial had further faults: it
extracted parasitics in the same session before the edits, which rewrites the
wires and drops the patch metal, it legalized with every cell free to move, and
it ended in ``[ERROR DRT-0206] checkConnectivity error`` on 31 nets, which were
not traced further. Fill cells were still in place in the plain rerun.

With guides cleared on every net except ten whose wires were destroyed, the
router assigned 13 and 9 wires and routed those ten nets, and every other net
kept its wires. A small ECO on the same example (two buffers, locked placement)
routed four nets and left 441 of 445 unchanged. The incremental mode therefore
works once only the changed nets carry guides. Four M1 spacing markers on the
untouched clock net ``clknet_0_clk`` appeared in every session that read the
example's routed database back, and routing that net again from its own guides
did not clear them. Their cause was not found.

The change
----------

After the threshold voltage swaps, the stage removes fill, starts incremental
global routing and runs ``repair_design``, setup repair when setup fails, and
hold repair to a margin of ``eco(hold_guard)`` (10 ps) without SLVT cells.
Endpoints that repair leaves short of the margin get a buffer in front of their
pin, where setup slack allows. Unchanged cells are locked during
``detailed_placement``. Every net whose pins changed or moved loses its wires,
global routing ends, and all other nets' guides are set aside, so the detailed
router sees only the changed nets. Markers left after the first pass send the
marked nets, with their own guides, through a second pass. Fill and
``global_connect`` follow, and the SLVT share is checked against
``cts(slvt_limit)``. Extraction stays in its own session.

The stage now sees the miss that sign-off found, because the constraints are
read after the parasitics:

.. code-block:: text

   before: setup wns 45.2 ps, hold wns -8.2 ps, slvt 18.9%
   u_lane1.ii2[3]/SI   fast -4.4 ps, slow -8.2 ps

The flow reads this path 1.8 ps (FF) and 2.1 ps (SS) more optimistically than
sign-off. A repair margin of 10 ps, the margin of the clock tree and route
stages, covers that gap several times and leaves room for the 4 to 6 ps that a
block loses when timed flat inside a top.

Repair and routing, from the stage log:

.. code-block:: text

   [INFO RSZ-0034] Found 5 slew violations.
   [INFO RSZ-0036] Found 5 capacitance violations.
   [INFO RSZ-0038] Inserted 9 buffers in 8 nets.
   [INFO RSZ-0046] Found 164 endpoints with hold violations.
       final |       0 |     176 |            0 |    +0.1% |  10.006 |   0.000 | u_lane0.s1_3[6]/SI
   after repair (0 buffers inserted by hand): setup wns 45.2 ps, hold wns 10.0 ps
   Total cells:                     185
   max displacement            6.6 u
   [INFO DRT-0157] Number of guides:     3050
   [INFO DRT-0184] Done with 1350 vertical wires in 9 frboxes and 1002 horizontal wires in 6 frboxes.

.. list-table::
   :header-rows: 1

   * - figure
     - route-3 detailed route
     - eco-1 first pass
   * - guides
     - 773,620
     - 3,050
   * - track assignment wires (vertical, horizontal)
     - 372,924, 254,108
     - 1,350, 1,002
   * - pin access (min)
     - 6 (14 threads)
     - 19.5 (8 threads)
   * - pass 0 (min, markers)
     - 17, 28,174
     - 30, 545
   * - pass 1 (min, markers)
     - 15, 3,321
     - 20, 38
   * - passes 2 to 4 (markers)
     - 2,630, 31, 0
     - 36, 21, 21
   * - passes 5 to 11 (markers)
     - not run
     - 17 (passes 6 to 9 skipped)
   * - whole call (min)
     - 50
     - 80
   * - peak memory
     - 17.0 GB
     - 18.3 GB

Pin access covers every cell and the first pass visits the whole block however
few nets it routes, so the router's time is set by the block's size. The
stubborn-tile passes 5 and 11 took 13 min each and cleared 4 markers.

Of the 17 markers left, 15 are M2 shorts, 13 of them between a net that the
repair created (absent from ``route-3``) and an older net, for example:

.. code-block:: text

   violation type: Short
   	srcs: net:u_unpack._5380_ net:net13344
   	bbox = (163.9030, 74.0160) - (163.9310, 74.0340) on Layer M2

The other two shorts lie between two older nets on scan paths, and two M4
spacing markers lie between ``trans_ce[0]`` and ``trans_ce[1]`` and clock leaf
nets, which carry the double-spacing rule. The router cannot move a net that has no
guides, so these stay until the second pass routes both nets of each marker
from their own guides.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - route-3 (stage's own timing)
     - eco-1 after repair (stage's own timing)
   * - hold WNS, both corners (ps)
     - -8.2
     - +10.0
   * - hold at u_lane1.ii2[3]/SI, FF / SS (ps)
     - -4.4 / -8.2
     - +10.0 or more
   * - SS setup WNS (ps)
     - +45.2
     - +45.2
   * - slew and capacitance violations
     - 5 and 5
     - repaired by 9 buffers in 8 nets
   * - new cells
     - -
     - 185

The stage's own figures after repair count the new nets without wires.

Not checked
-----------

When this record was written, the second pass over the 34 nets named in the
markers was in pin access, so its result, fill, the database, the stage's
whole run time, a fresh extraction with its slack, and sign-off's routing
check were not reached. The count of nets routed again is
written to the stage summary at the end of the run, and was not read. The run
used a pass limit of 12. The settings now hold 5, so the first pass stops
before the stubborn-tile passes (26 min here) and hands its markers to the
second pass. The second pass's time and memory on this block have not been
seen, and the hand-inserted hold buffers were not exercised, because repair
left no endpoint short of the margin.

Because the router's time follows the block's size, the stage changes cells
only where a miss is left after the swaps: setup below 0, hold below
``eco(hold_trigger)`` (2 ps, the gap to the sign-off found above), or a slew or
capacitance miss. Otherwise it writes the swapped database with the routing
as routed, as the stage did before. This path was not run here, since
``route-3`` had a miss.
