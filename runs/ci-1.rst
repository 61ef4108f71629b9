ci-1: test command steps side by side
=====================================

``make check`` ran its five steps one after another: the reference model
check, the sign-off's function checks (lock, design, bench, coverage and
mutants), the flow through placement, the floorplan check on the placed
database and the early sign-off on it. Under ``.ci/run``, a clean clone of
03a245e took 72 min 52 s beside a whole sign-off run on the same machine, and
placement alone took 53 min of it.

The steps now run in three lanes. The model check and the function checks
start beside synthesis, and once placement has passed, the floorplan check and
the early sign-off run side by side. If placement fails, both of its checks are
counted as failed without running. Each step writes its own log to
``build/check``, every log is printed in a fixed order at the end, a failed
step is marked ``FAILED`` above its log, and the summary line
``check: N passed, M failed`` is kept. The checks themselves, the flow scripts
and the sign-off configuration are unchanged, and each sign-off run keeps its
own output folder (``build/signoff-function``, ``build/signoff-early``).

Cores
-----

.. list-table::
   :header-rows: 1

   * - step
     - cores asked for
     - set by
   * - model check
     - 1
     - Python, single process
   * - function checks
     - 7
     - ``signoff run -j 7``
   * - synthesis
     - 1
     - Yosys, ``abc`` one module at a time
   * - floorplan, power grid, placement
     - 8
     - ``kit(threads)`` in the flow settings
   * - floorplan check
     - 1
     - OpenROAD Tcl loops
   * - early sign-off
     - 6
     - ``signoff run -j 6``, one STA session for each mode and corner

While synthesis runs, 9 cores are asked for. Should the function checks still
be running when placement starts, the total is 15 (7 and 8), and after
placement it is 7. Before this change the sign-off took its default core count,
which started all 12 bench runs at once.

Before and after
----------------

Before is the clean clone of 03a245e, with step times taken from the file times
of its build folder and the ``seconds`` of each ``report.json``. After is a
clean clone of f814333 with the new ``scripts/check.sh`` and ``.ci/run``, timed
by the script itself and by sampling the stage logs and the processes' CPU time
every 15 s. The after run's 1-minute load average was 17.7 on average (11.5 to
36.1) on 15 cores, with other flow and sign-off runs on the machine, so its
figures are pessimistic. The before run's load was not logged.

.. list-table::
   :header-rows: 1

   * - step
     - before (s)
     - after (s)
     - mean cores used, after
   * - package install
     - 16, with the model check
     - 11
     - 1
   * - model check
     - (9 when run alone)
     - 7
     - 1
   * - function checks
     - 205
     - 421
     - 2.9 (from a trial run at ``-j 7``)
   * - synthesis
     - 423
     - 660
     - 1 for Yosys, with ``abc`` beside it
   * - floorplan
     - 28
     - 34
     - not sampled
   * - power grid
     - 141
     - 148
     - 1.0
   * - placement
     - 3,178
     - 2,060
     - 1.4
   * - floorplan check
     - 205
     - 121
     - not sampled
   * - early sign-off
     - 176
     - 144
     - not sampled
   * - whole ``.ci/run``
     - 4,372 (72 min 52 s)
     - 3,057 (50 min 57 s)
     -

On the after run the critical path was package install, synthesis, floorplan,
power grid, placement and the early sign-off (11 + 660 + 34 + 148 + 2,060 +
144 s). The same step times run one after another would have taken 3,606 s, so
the lanes saved 549 s. The function checks, at 7 cores and under load, ended
421 s after the start, while placement started 842 s after it.

The two runs also differ in what they built. The synthesis change of de195de
gave a smaller netlist, and the after run placed 74,399 cells against 78,662,
so the placement figures are not a like-for-like comparison.

Placement
---------

From the after run's ``build/flow/place.log``, sampled every 15 s:

.. list-table::
   :header-rows: 1

   * - part of the place stage
     - time
     - mean cores used
   * - reading, initial placement, Nesterov iterations to the first timing-driven point
     - 3 min 11 s
     - 3.2
   * - first timing-driven iteration: repair and buffer removal over 73,186 pins
     - 22 min 9 s
     - 1.1
   * - second timing-driven iteration and the end of global placement
     - 2 min 44 s
     - 1.9
   * - scan stitching, port buffers, repair, detailed placement, checks, database
     - 3 min 7 s
     - 1.4
   * - timing reports, DEF and picture
     - 27 s
     - 2.0, with KLayout beside it not sampled
   * - congestion report from global routing
     - 2 min 42 s
     - 1.5

.. code-block:: text

      Iter   |    Area   | Removed | Inserted |   Pins
             |           | Buffers | Buffers  | Remaining
   -------------------------------------------------------
           0 |     +0.0% |       0 |        0 |     73186
       58400 |     -1.0% |    2560 |      402 |     14786
       65700 |     -2.4% |    5721 |     1544 |      7486

The first timing-driven iteration runs on one core and takes more than half of
the stage. Only the first part of the stage, 3 of its 34 minutes, used more
than two cores, so a higher thread count would shorten little of it. With
placement at 34 to 53 minutes on its own, the 20-minute aim for CI is not
reached by running steps side by side.

Not measured
------------

- The load during the before run, and the step times of the 55-minute run of
  75d7481, whose build folder was not kept.
- The model check's time within the before run, where only the package
  install and the model check together are known (16 s).
- The cores used by floorplan, by the floorplan check and by the early
  sign-off, and those of the function checks within the after run itself.
- An unloaded after run. Only one after run was made.
- Any change of thread counts in the flow settings, or of placement options.

The failure handling was tried on a clean clone before the timed run. With a
syntax error added to the RTL, the function checks and synthesis failed, the
floorplan check and the early sign-off were reported as not run, and
``make check`` ended with ``check: 1 passed, 4 failed`` and printed the failing
logs. With the placed database of the before run copied in, the model check
made to exit with an error and the floorplan check broken, both failed while
the early sign-off passed beside the floorplan check, giving
``check: 3 passed, 2 failed`` and exit status 2 from ``make check``.

Later measurements
------------------

The landing of ecf6db1 passed CI in 2,604 s. A clean clone of 2b5b107 under
``.ci/run`` took 2,067 s (34 min 27 s), with an ECO trial on four threads
sharing the machine for its first 20 minutes: model 5 s, formal check 150 s,
function checks 190 s, placement (from synthesis) 1,946 s, floorplan check
117 s and early sign-off 95 s, side by side as above. Placement stays the
critical path; ``quick-place-1`` records why CI keeps the whole stage.
