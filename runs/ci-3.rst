ci-3: CI with release 1.2
=========================

``.ci/run`` ran on a clean clone of commit 3813396, with an empty build folder
and an empty ``HOME``. CI now runs release 1.2's flow through global placement
(``make lp-gpl``) with its floorplan check and early sign-off in place of
release 1.0's, and the lock and design checks of release 1.2's configuration
after those of 1.0 and ECO 1. Release 1.2's bench is ECO 1's on the same
patched sources, so it runs once.

.. code-block:: text

   == model: passed in 8 s
   == formal: passed in 110 s
   == function: passed in 251 s
   == eco1-source: passed in 0 s
   == eco1-function: passed in 51 s
   == lp-source: passed in 0 s
   == lp-function: passed in 9 s
   == place: passed in 965 s
   == floorplan: passed in 14 s
   == early: passed in 126 s
   check: 10 passed, 0 failed
   real	18m14.377s

The run shared the machine with release 1.0's routing and release 1.2's tree
stage in ``closure-4`` and with two trial runs (load 14 to 19 throughout).
Global placement and its synthesis took 965 s here, against 305 s of global
placement alone on a nearly idle machine in ``ci-2``, so the 1,094 s is an
upper figure. A quiet run was not made.
