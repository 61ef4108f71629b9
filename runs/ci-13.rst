ci-13: CI on a quiet machine at a9d7ce4
=======================================

``.ci/run`` ran on a clean clone of a9d7ce4 with an empty build folder and
an empty HOME, from 18:51 to 19:04, with nothing beside it. All 18 steps
passed in 12 min 31 s:

.. code-block:: text

   == place: passed in 664 s
   == floorplan: passed in 8 s
   == early: passed in 84 s
   == spares: passed in 69 s
   == function: passed in 197 s
   == formal: passed in 72 s
   check: 18 passed, 0 failed

In the spare build's chain, synthesis took 287 s, the grid stage ended
120 s after the floorplan and global placement 241 s after the grid, all
faster than in ``ci-9`` (395 s of synthesis, 390 s of global placement) on
the same steps, so the machine ran at its faster rate. The commits after
ba1b179 (``ci-12``) change records, documents and the stitch trial's test
script alone.
