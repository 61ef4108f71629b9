ci-4: CI with release 1.3
=========================

``.ci/run`` ran on a clean clone of commit 0bedf73, with an empty build folder
and an empty ``HOME``. CI now runs release 1.3's flow through global
placement (``make dense-gpl``), with its floorplan check against the dense
outline and its early sign-off, in place of release 1.2's, and the lock and
design checks of release 1.3's configuration after those of 1.2.

.. code-block:: text

   == model: passed in 5 s
   == formal: passed in 333 s
   == function: passed in 370 s
   == eco1-source: passed in 1 s
   == eco1-function: passed in 61 s
   == lp-source: passed in 0 s
   == lp-function: passed in 10 s
   == dense-source: passed in 0 s
   == dense-function: passed in 9 s
   == place: passed in 1253 s
   == floorplan: passed in 13 s
   == early: passed in 174 s
   check: 12 passed, 0 failed
   real	23m51.654s

The run shared the machine with release 1.3's detailed routing on 14
threads and a helper's router trials (load 6 at the start, 17 to 22 for most
of it). The place step took 1,253 s: synthesis 8.8 min, floorplan 0.4 min,
the power grid 1.5 min and global placement 10.3 min, against about 5 min
for synthesis and 5 min for global placement on a nearly idle machine in
``ci-2``. The run is over the 20-minute aim by 3 min 52 s, and a run on a
quiet machine was not made here.
