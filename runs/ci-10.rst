ci-10: the same CI an hour later, over its aim
==============================================

``.ci/run`` ran on a clean clone of bd69918, with an empty build folder and
an empty ``HOME``, from 14:04 to 14:28. That was right after the second run
of ``ci-9``, on the same machine, with nothing else running. The one-minute
load was 0.9 at the start and 2.3 at the end, on 15 cores. bd69918 changes
only records and documents from f1a8ff3, so the steps are the same as in
``ci-9``.

.. code-block:: text

   == function checks: waited 545 s for the fast build's synthesis
   == model: passed in 8 s
   == formal: passed in 489 s
   == function: passed in 369 s
   == eco1-function: passed in 80 s
   == place: passed in 1268 s
   == floorplan: passed in 16 s
   == early: passed in 160 s
   check: 15 passed, 0 failed
   real	23m55.793s
   user	74m21.143s

CI passed in 23 min 56 s, 3 min 56 s over its 20-minute aim. Every step ran
slower than in ``ci-9``'s second run:

.. list-table::
   :header-rows: 1

   * - step
     - ``ci-9`` (13:44)
     - ``ci-10`` (14:04)
   * - synthesis, wall (yosys alone, user)
     - 395 s (127.6 s)
     - 539 s (190.6 s)
   * - floorplan
     - 21 s
     - 28 s
   * - power grid
     - 158 s
     - 221 s
   * - global placement
     - 390 s
     - 479 s
   * - formal check
     - 172 s
     - 489 s
   * - early sign-off
     - 175 s
     - 160 s
   * - whole run, user time
     - 53 min 11 s
     - 74 min 21 s

Both runs did the same work. Yosys's own user time rose by half, so the
machine gave less per CPU second during the second run. This machine does
not show why, since its load was the same.

The fast build's chain is synthesis, floorplan, power grid, global
placement, then the early sign-off. It takes 1,130 to 1,430 s here. CI's
20-minute aim therefore holds only when the machine runs at its faster
rate.

A probe of the power grid stage, not committed, ran its script on this
run's floorplan database with timestamps added. Loading took 10 s, pdngen
2 s, and the two ``check_power_grid -floorplanning`` calls took 136 s.

Ways to shorten the chain, none of them taken:

- Run the grid checks for VDD and VSS as two processes. That would save
  about 70 s, but it changes a released stage's script.
- Run global placement with more threads in CI. That places a database
  other than the one the fast build places.
- Neither would bring the slower run under 20 minutes.
