ci-5: CI with release 1.3 on a quieter machine
==============================================

``.ci/run`` ran on a clean clone of commit 0c1e6b7, with an empty build folder
and an empty ``HOME``, while the machine ran only the own checks of
``signoff-dense-1`` (scan shift, views and reset simulations, one thread
each) and a few short timing scripts (load 1 to 8).

.. code-block:: text

   == model: passed in 6 s
   == formal: passed in 572 s
   == function: passed in 230 s
   == eco1-source: passed in 0 s
   == eco1-function: passed in 49 s
   == lp-source: passed in 0 s
   == lp-function: passed in 10 s
   == dense-source: passed in 0 s
   == dense-function: passed in 11 s
   == place: passed in 720 s
   == floorplan: passed in 9 s
   == early: passed in 107 s
   check: 12 passed, 0 failed
   real	13m51.123s

CI ends within its 20-minute aim here, against 23 min 52 s under load 17 to
22 in ``ci-4``. The CI that runs when work lands uses the same command.
