ci-8: CI on a quieter machine, still over its aim
=================================================

``.ci/run`` ran on a clean clone of commit 2bfe218, with an empty build folder
and an empty ``HOME``, from 09:48 to 10:09. No route or sign-off ran beside
it; the own checks of ``signoff-eco1-4`` (scan shift, views and reset
checks) ran beside its first nine minutes. The one-minute load was 1.2 at
the start and 2.1 at the end on 15 cores. Commit bd0c7ec changes records
and documents alone, so CI on it runs the same steps.

.. code-block:: text

   == model: passed in 8 s
   == formal: passed in 185 s
   == sdc: passed in 0 s
   == function: passed in 333 s
   == eco1-source: passed in 0 s
   == eco1-function: passed in 67 s
   == lp-source: passed in 0 s
   == lp-function: passed in 12 s
   == dense-source: passed in 0 s
   == dense-function: passed in 12 s
   == fast-source: passed in 0 s
   == fast-function: passed in 14 s
   == place: passed in 1133 s
   == floorplan: passed in 17 s
   == early: passed in 147 s
   check: 15 passed, 0 failed
   real	21m28.996s

CI passed in 21 min 29 s, 89 s over its 20-minute aim. The fast build's
steps set the time: synthesis 500 s (from the yosys log: ABC 364 s of
it, run as one process on the flattened design), floorplan 30 s, power
grid 180 s, global placement 401 s, then the early sign-off 147 s. The
fast build's synthesis took 334 s in run ``fast-1``, and the syntheses of
``closure-6`` 464 to 971 s, so its time follows the machine's load more
than the formal proof's does here (185 s, against 659 s in ``ci-7``).
Synthesis script and global placement are shared with the released
builds, so shortening them would change released stages; no change was
made.
