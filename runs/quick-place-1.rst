quick-place-1: a placement for wire length alone, for CI
=========================================================

CI runs the flow through the whole placement stage, and that stage's first
timing-driven iteration takes about 20 minutes of CI's 43 (``ci-1``; 2,604 s
at the last landing). The specification asks CI for the flow through global
placement, with its checks of constraints, macros and supplies. This trial
asked whether CI could place for wire length alone, with the same scripts
otherwise.

The trial
---------

On ``closure-1``'s power-grid database (whose inputs equal those of fb3f990),
the placement script ran with ``global_placement`` without
``-timing_driven`` and without ``repair_timing``; scan stitching, port
buffers, ``repair_design``, detailed placement and the stage's checks ran as
in the flow. The change was a working-tree edit on eight threads and was not
committed.

.. code-block:: text

   [INFO GPL-1001] Global placement finished at iteration 385
   scan chain 7: 880 flops
   Design area 19671 um^2 53% utilization.
   worst slack max -97.9
   Elapsed (wall clock) time (h:mm:ss or m:ss): 4:40.76

The early sign-off on it passed (SIGNOFF PARTIAL, 5 passed: lock, sdc,
constrained, exceptions and the tap rule). The floorplan check failed:

.. code-block:: text

   core 227.394 x 162.540 um (aspect 1.399), utilization 0.532, 83943 cells, 78449 placed, slvt 31.1%
   fail: slvt share 0.311 over 0.28
   floorplan check FAILED: 1 failed, 842 passed

Decision
--------

The timing-driven stage meets the SLVT bar on the same netlist (26.7% placed,
``closure-2``), and a placement for wire length alone does not, so CI with it
would drop or fail a check that runs today. CI keeps the full placement
stage, and the aim of 20 minutes stays unmet. The cause of the lower SLVT share
after the timing-driven stage (its buffer removal and repair, or a swap to
LVT) was not traced.
