ci-12: CI with the spare build's chain, passed
===============================================

``.ci/run`` ran on a clean clone of ba1b179 with an empty build folder and
an empty HOME, from 18:18 to 18:36, beside the release run ``release-7``.
All 18 steps passed in 17 min 19 s, within ``ci-9``'s 19 min 8 s and
``ci-10``'s 23 min 56 s:

.. code-block:: text

   == place: passed in 937 s
   == floorplan: passed in 9 s
   == early: passed in 98 s
   == spares: passed in 74 s
   == function: passed in 289 s
   == formal: passed in 215 s
   check: 18 passed, 0 failed

In the spare build's chain, synthesis took 334 s, the grid stage ended 189 s
later and global placement 418 s after that. The spare step ran the spare
stage on the global placement, the spare check on its result (passed) and
the six faulty inputs, each of which the check failed as it must. The two
checks of the global placement ran side by side without the race of
``ci-11``.
