ci-2: CI through global placement
=================================

CI took 34 to 43 minutes (``ci-1``), and 1,946 s of the 2,067 s of its last
clean run went to synthesis and the whole placement stage. The placement
stage's global placement was profiled on the power-grid database of release
1.0, and CI now stops the flow at global placement with a stage of its own.
The release 1.0 flow scripts and settings are unchanged, so ``make place``
and ``make signoff`` build the same databases as before.

Cause
-----

``global_placement -timing_driven`` in ``flow/scripts/place.tcl`` was run
alone in a scratch script on eight threads, with its log lines time-stamped
and the main thread's stack taken with gdb every 30 s. The machine was nearly
idle (load 0.7) for most of the run. The command took 1,420 s.

.. list-table::
   :header-rows: 1

   * - part of global placement
     - time (s)
   * - reading, initial placement, Nesterov iterations to iteration 229
     - 46
   * - first timing-driven iteration, ``repair_design``
     - 34
   * - first timing-driven iteration, buffer removal and rebuffering over 73,186 pins
     - 1,205
   * - Nesterov iterations to iteration 343
     - 31
   * - second timing-driven iteration, both parts
     - 93
   * - last iterations and summary
     - 19

The tool wrote its log in blocks, so these times hold to about 10 s. The
first iteration removes 6,055 of the 6,390 buffers that synthesis and
``repair_design`` left (4,943 and 1,447) and inserts 1,613, and the power-grid
stage has already connected every cell to VDD and VSS. Two steps of the
resizer then walk the supply nets' 82,336 pins each:

- The test for a buffer that drives a port counts the pins on every net of
  the buffer, supply nets included. ``perf`` put 99.6% of one minute's
  samples in that count (``odb::dbNetITermItr::size``).
- After each change, ``est::EstimateParasitics::updateParasitics``
  invalidates delays from every net that the changed buffers touched. A
  breakpoint on the call it makes (``sta::Sta::delaysInvalidFromFanin``)
  found VDD or VSS in 40 of 60 calls, and each of those collects all the
  net's pins into a set.

Of the 31 stacks taken during the buffer removal, 22 were in these two steps,
8 in the timing update after a change and 1 elsewhere.

Fix
---

``make gpl`` runs ``flow/scripts/global_place.tcl`` on ``2_2_pdn.odb`` and
writes ``3_1_gpl.odb``. It places with the same command and settings as the
placement stage, with the supply pins taken off VDD and VSS while
``global_placement`` runs. It then stitches the scan chains with the
placement stage's own code, read from ``place.tcl``, connects the supplies
again and checks constraints, macros, the grid and every supply pin. The grid
is checked with ``-floorplanning`` because the cells are not yet on their
rows. The stage adds no port buffers, since the early sign-off passes without
them.

Taking the supplies off changes nothing in the placement. Both scratch runs
printed the same log line for line, every HPWL and buffer count included,
and a dump of every instance's master, location, orientation and status and
of every signal net's pins gave the same 155,327 lines for both databases.
In the clean run below, synthesis and the power grid equal release 1.0 byte
for byte, and ``3_1_gpl.odb`` equals that of the scratch build.

.. code-block:: text

   profile: global_placement 1420.268 s      (as in place.tcl)
   profile: global_placement 305.3 s         (supply pins off)
          final |     -2.5% |    6055 |     1613 |         0      (both runs)

With the supplies off, the first iteration's buffer removal took 51 s against
1,205 s. The second run had other jobs beside it (load 5 to 9).

The floorplan check takes ``CHECK_GLOBAL=1`` for a global placement. It then
skips legal placement, the cells' connection to the rails and the count of
cells inside the keep-out, and prints each skipped item. The placed database
is held to all three under ``make signoff``. On the global placement the check
reads an SLVT share of 26.8%, so that item stays in CI.

.. code-block:: text

   core 227.394 x 162.540 um (aspect 1.399), utilization 0.520, 79723 cells, 74229 placed, slvt 26.8%
   skipped: no instance inside the keep-out (28 overlap it before legalization), because the database is a global placement
   skipped: legal placement (check_placement), because the database is a global placement
   skipped: cells on the rails (check_power_grid of the cells), because the database is a global placement
   floorplan check passed: 841 items, 3 skipped

``make check`` now also makes the ECO 1 sources and runs lock, design and
bench of the ECO 1 configuration after the release 1.0 function checks, on
the same six cores. ``.ci/run`` installs ``patch`` for it.

Before and after
----------------

Before is the clean clone of 2b5b107 in ``ci-1``. After is a clean clone of
ee85ffd with the new ``flow/scripts/global_place.tcl``, ``scripts/check.sh``,
``.ci/run`` and ``scripts/check_floorplan.tcl``, under ``.ci/run``, with the
times that ``scripts/check.sh`` prints and the file times of the build folder.
The 1-minute load was 5 to 9 on 15 cores during the after run.

.. list-table::
   :header-rows: 1

   * - step
     - before (s)
     - after (s)
   * - model check
     - 5
     - 7
   * - formal check
     - 150
     - 511
   * - function checks, release 1.0
     - 190
     - 244
   * - ECO 1 sources and function checks
     - -
     - 48
   * - synthesis, floorplan, power grid, placement
     - 1,946
     -
   * - synthesis, floorplan, power grid, global placement
     -
     - 774 (356, 19, 123 and 276)
   * - floorplan check
     - 117
     - 9
   * - early sign-off
     - 95
     - 101
   * - whole ``.ci/run``
     - 2,067 (34 min 27 s)
     - 881 (14 min 41 s)

.. code-block:: text

   == place: passed in 774 s, build/check/place.log
   == floorplan: passed in 9 s, build/check/floorplan.log
   == early: passed in 101 s, build/check/early.log
   check: 8 passed, 0 failed

The critical path is now synthesis, floorplan, power grid, global placement
and the early sign-off. The early sign-off's figures on the global placement
equal those of an early run on release 1.0's placed database (31,004 timed
endpoints, 18 exceptions, 886 excepted endpoints). Its tap rule judged the
73,952 of 74,229 cells that lie on a row, against all 74,444 there.

Failures and what was not checked
---------------------------------

- The floorplan check without ``CHECK_GLOBAL=1`` failed on the global
  placement (``DPL-0033``, 74,223 cells off their sites), and with it failed
  on a global placement without scan chains (10 items). The stage failed on
  ``check_power_grid`` without ``-floorplanning`` (``PSM-0069``), and once on
  the lockup latch's unconnected supply pin while ``global_connect`` still ran
  before stitching.
- ``make place`` was not run again. The placement stage keeps its 20-minute
  iteration, because its script and settings are frozen.
- The formal check took 511 s against 150 s. It ended before global placement
  began, so it did not lengthen the run, and the cause was not traced.
- Only one after run was timed on a quiet machine, and the old stage was not
  run under CI again.
  Its global placement alone took 1,420 s.
- After the timed run, a shell function of ``scripts/check.sh`` was renamed
  and a comment of ``flow/scripts/global_place.tcl`` reworded; the second run
  below covers both. The failure branch of the ECO 1 lane was tried alone.

A second run
------------

``.ci/run`` ran again in a clean clone of edca52c, with an empty build folder
and an empty environment but for the tool paths, beside the two sign-off runs
of ``closure-3`` (load 11 to 16). It passed in 1,039 s (04:21:17 to
04:38:36), with the renamed function and the final ECO configuration:

.. code-block:: text

   == formal: passed in 343 s, build/check/formal.log
   == function: passed in 354 s, build/check/function.log
   == eco1-function: passed in 63 s, build/check/eco1-function.log
   == place: passed in 933 s, build/check/place.log
   == floorplan: passed in 12 s, build/check/floorplan.log
   == early: passed in 106 s, build/check/early.log
   check: 8 passed, 0 failed
