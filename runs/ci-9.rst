ci-9: CI within its aim, with the function checks after synthesis
==================================================================

Commit f1a8ff3 changes ``scripts/check.sh`` alone. The function checks of
releases 1.0 to 1.4 now wait until the fast build's synthesis has ended,
which the stage's checksum file marks, or until the flow step has stopped.
Synthesis maps the flattened design in one ABC process, and its time
follows the machine's load: 334 s in run ``fast-1``, 500 s in ``ci-8``
beside the function checks' six simulators and the four formal tasks.
Synthesis starts the flow step, which sets CI's length. The function
checks took 438 s in ``ci-8``, so they fit beside floorplan, power grid
and global placement (611 s there) with room to spare. No flow script,
setting or released stage changed.

``.ci/run`` ran twice on clean clones of f1a8ff3, each with an empty build
folder and an empty ``HOME``.

First run, beside a route
-------------------------

The first run went from 10:37 to 11:04 at ``nice 19``, beside the 14 threads
of release 1.3's route (``closure-7``). It checked that the steps still run
and pass in the new order: 15 passed in 26 min 40 s. It does not measure
the aim.

.. code-block:: text

   == function checks: waited 541 s for the fast build's synthesis
   == function: passed in 420 s
   == eco1-function: passed in 89 s
   == place: passed in 1404 s
   == early: passed in 188 s
   check: 15 passed, 0 failed
   real	26m39.742s

In that run, synthesis took 541 s, floorplan 27 s, power grid 230 s and
global placement 607 s.

Second run, on a quiet machine
------------------------------

The second run went from 13:44 to 14:03, after ``signoff-dense-3`` had
ended. Nothing else ran. The one-minute load was 1.1 at the start and
2.2 at the end, on 15 cores.

.. code-block:: text

   == function checks: waited 400 s for the fast build's synthesis
   == model: passed in 8 s
   == formal: passed in 172 s
   == sdc: passed in 0 s
   == function: passed in 246 s
   == eco1-source: passed in 0 s
   == eco1-function: passed in 60 s
   == lp-source: passed in 0 s
   == lp-function: passed in 11 s
   == dense-source: passed in 0 s
   == dense-function: passed in 11 s
   == fast-source: passed in 0 s
   == fast-function: passed in 26 s
   == place: passed in 965 s
   == floorplan: passed in 17 s
   == early: passed in 175 s
   check: 15 passed, 0 failed
   real	19m7.566s

CI passed in 19 min 8 s, 52 s under its 20-minute aim. The times below are
from the checksum files' times:

- synthesis took 395 s (yosys gives 394.8 s of wall time);
- floorplan took 21 s;
- the power grid took 158 s;
- global placement took 390 s;
- the early sign-off took 175 s, beside the 17-s floorplan check.

The function checks took 354 s in all. They ended during global placement.

Synthesis took 395 s beside the formal check alone, against 500 s in
``ci-8``. The early sign-off took 175 s, against 147 s in ``ci-8``. The
52 s of margin is less than the spread seen between runs, so CI can still
exceed 20 minutes. ``ci-7`` took 20 min 47 s beside a route, and the same
steps took 23 min 56 s on the idle machine an hour later (``ci-10``).
